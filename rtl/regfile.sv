// Register file with shadow copies

module regfile #(
  parameter int NUM_REGS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [3:0]   rd_valid,
  input  logic [23:0]  rd_addr,
  output logic [255:0] rd_data,
  input  logic [1:0]   wr_valid,
  input  logic [11:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic         commit_q,
  input  logic         rollback_q
);

  localparam int READ_PORTS = 4;
  localparam int WRITE_PORTS = 2;
  localparam int ADDR_BITS = 6;
  localparam int WIDTH = 64;

  logic [NUM_REGS-1:0]    read_select [READ_PORTS];
  logic [WRITE_PORTS-1:0] bypass_match [READ_PORTS];
  logic [READ_PORTS-1:0]  read_valid_q;
  logic [WRITE_PORTS-1:0] write_valid_q;
  logic [11:0]            write_addr_q;
  logic [127:0]           write_data_q;
  logic [WRITE_PORTS-1:0] write_live;
  logic [NUM_REGS-1:0]    write_hit [WRITE_PORTS];
  logic                   restore;
  logic                   shadow_clear;
  logic                   shadow_load;
  logic [NUM_REGS-1:0][WIDTH-1:0] array_value;
  logic [NUM_REGS-1:0]    bit_column [WIDTH];

  // Decode read addresses and bypass matches in the request cycle
  always_ff @(posedge clk) begin
    for (int port = 0; port < READ_PORTS; port++) begin
      for (int index = 0; index < NUM_REGS; index++)
        read_select[port][index] <= rd_addr[port*ADDR_BITS +: ADDR_BITS] == ADDR_BITS'(index);
      for (int write_port = 0; write_port < WRITE_PORTS; write_port++)
        bypass_match[port][write_port] <= rd_addr[port*ADDR_BITS +: ADDR_BITS] == wr_addr[write_port*ADDR_BITS +: ADDR_BITS];
    end
  end

  // Capture read and write requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      write_valid_q <= '0;
    end else begin
      read_valid_q <= rd_valid & {READ_PORTS{enable}};
      for (int write_port = 0; write_port < WRITE_PORTS; write_port++)
        write_valid_q[write_port] <= enable & wr_valid[write_port] & (wr_addr[write_port*ADDR_BITS +: ADDR_BITS] < ADDR_BITS'(NUM_REGS));
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= wr_addr;
    write_data_q <= wr_data;
  end

  // Drop the captured writes under rollback or reset
  assign write_live = write_valid_q & {WRITE_PORTS{rst_n & !rollback_q}};
  assign restore = rst_n & rollback_q;

  // Decode the captured write addresses
  always_comb begin
    for (int write_port = 0; write_port < WRITE_PORTS; write_port++)
      for (int index = 0; index < NUM_REGS; index++)
        write_hit[write_port][index] = write_live[write_port] & (write_addr_q[write_port*ADDR_BITS +: ADDR_BITS] == ADDR_BITS'(index));
  end

  // Reload every shadow from the cleared array in the cycle after reset, so no shadow bit needs a reset gate
  always_ff @(posedge clk)
    shadow_clear <= !rst_n;

  assign shadow_load = commit_q | shadow_clear;

  // Working and shadow registers, each behind its own clock gate
  for (genvar index = 0; index < NUM_REGS; index++) begin : g_reg
    logic             working_clk;
    logic             shadow_clk;
    logic             working_load;
    logic             port0_select;
    logic             port1_select;
    logic [WIDTH-1:0] working_next;
    logic [WIDTH-1:0] working;
    logic [WIDTH-1:0] shadow;

    // Port 1 wins, and reset clears through the empty selects
    assign port1_select = write_hit[1][index];
    assign port0_select = write_hit[0][index] & !write_hit[1][index];
    assign working_load = write_hit[0][index] | write_hit[1][index] | rollback_q | !rst_n;

    assign working_next = ({WIDTH{restore}} & shadow)
                        | ({WIDTH{port1_select}} & write_data_q[WIDTH +: WIDTH])
                        | ({WIDTH{port0_select}} & write_data_q[0 +: WIDTH]);

    clock_gate u_working_gate (
      .clk         (clk),
      .enable      (working_load),
      .test_enable (scan_en),
      .gated_clk   (working_clk)
    );

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge working_clk)
      working <= working_next;

    always_ff @(posedge shadow_clk)
      shadow <= working;

    assign array_value[index] = working;
  end

  // Transpose the array, so each read bit is one AND-OR over the registers
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      for (int index = 0; index < NUM_REGS; index++)
        bit_column[bit_index][index] = array_value[index][bit_index];
  end

  // Read through one-hot AND-OR trees, then apply the bypass
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    logic             output_clk;
    logic             output_load;
    logic [1:0]       bypass;
    logic             keep_array;
    logic [WIDTH-1:0] array_read;
    logic [WIDTH-1:0] read_next;
    logic [WIDTH-1:0] read_data;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      assign array_read[bit_index] = |(read_select[port] & bit_column[bit_index]);
    end

    // Port 1 wins the bypass, and reset clears through the empty selects
    assign bypass[1] = bypass_match[port][1] & write_live[1];
    assign bypass[0] = bypass_match[port][0] & write_live[0] & !bypass[1];
    assign keep_array = rst_n & !bypass[0] & !bypass[1];

    assign read_next = ({WIDTH{keep_array}} & array_read)
                     | ({WIDTH{bypass[0]}} & write_data_q[0 +: WIDTH])
                     | ({WIDTH{bypass[1]}} & write_data_q[WIDTH +: WIDTH]);

    // Hold the output while the port is idle
    assign output_load = read_valid_q[port] | !rst_n;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk)
      read_data <= read_next;

    assign rd_data[port*WIDTH +: WIDTH] = read_data;
  end

  // Check the region controller never sends commit and rollback together
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(commit_q && rollback_q));
  end

endmodule
