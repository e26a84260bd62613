// Alias way memory wrapper

module sram_32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
