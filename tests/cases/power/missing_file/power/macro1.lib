library(fakeregfile_128x64) {
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell(fakeregfile_128x64) {
        pin(rclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy) { index_1 ("0.009, 0.227"); values ("1.345, 1.345"); }
                fall_power(energy) { index_1 ("0.009, 0.227"); values ("1.345, 1.345"); }
            }
        }
        pin(wclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy) { index_1 ("0.009, 0.227"); values ("1.345, 1.345"); }
                fall_power(energy) { index_1 ("0.009, 0.227"); values ("1.345, 1.345"); }
            }
        }
    }
}
