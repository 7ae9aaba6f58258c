// Four-state reset bench of the top

`timescale 1ns / 1ps

module reset_x_dbf_tb;

  logic         clk = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_csr_n = 1'b1;
  logic [127:0] cube_tdata = 'x;
  logic         cube_tvalid = 1'b0;
  logic         cube_tready;
  logic         cube_tlast = 1'b0;
  logic [0:0]   cube_tuser = 1'b0;
  logic [63:0]  pc_tdata;
  logic         pc_tvalid;
  logic         pc_tready = 1'b1;
  logic [20:0]  pc_tuser;
  logic [11:0]  csr_awaddr = 'x;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = 'x;
  logic [3:0]   csr_wstrb = 'x;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [11:0]  csr_araddr = 'x;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"cube_tready", "pc_tvalid", "csr_awready", "csr_wready", "csr_arready",
                             "csr_bvalid", "csr_rvalid", "csr_bresp", "csr_rresp", "scan_out"};
  logic [OUTPUTS-1:0] unknown = '0;
  logic checking = 1'b0;
  int samples = 0;

  dbf dut (.*);

  // Run both clocks from one source, rising edges aligned
  always #4.340 clk = !clk;
  always @(posedge clk) clk_csr <= !clk_csr;

  // Sample the control outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      unknown[0] |= $isunknown(cube_tready);
      unknown[1] |= $isunknown(pc_tvalid);
      unknown[2] |= $isunknown(csr_awready);
      unknown[3] |= $isunknown(csr_wready);
      unknown[4] |= $isunknown(csr_arready);
      unknown[5] |= $isunknown(csr_bvalid);
      unknown[6] |= $isunknown(csr_rvalid);
      unknown[7] |= $isunknown(csr_bresp);
      unknown[8] |= $isunknown(csr_rresp);
      unknown[9] |= $isunknown(scan_out);
    end
  end

  // Print one output's verdict
  task automatic verdict(input int index, input string value);
    $display("  %-12s %-10s %s", names[index], value, unknown[index] ? "FAIL" : "PASS");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Assert the resets before the first clock edge, as a power-on reset does
    // Every register is unknown until then. Clock edges before the reset
    // would run the RTL's assertions on unknown state.
    $display("reset check dbf: asserting rst_n and rst_csr_n at %0t", $time);
    #1.0;
    rst_n = 1'b0;
    rst_csr_n = 1'b0;

    // Check from the second edge in reset to the end
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (20) @(posedge clk);
    $display("reset check dbf: releasing rst_csr_n at %0t", $time);
    #1.0;
    rst_csr_n = 1'b1;
    repeat (6) @(posedge clk);
    $display("reset check dbf: releasing rst_n at %0t", $time);
    #1.0;
    rst_n = 1'b1;
    repeat (64) @(posedge clk);
    @(negedge clk);
    #0.1;

    $display("reset check dbf: %0d samples of each output", samples);
    verdict(0, $sformatf("%b", cube_tready));
    verdict(1, $sformatf("%b", pc_tvalid));
    verdict(2, $sformatf("%b", csr_awready));
    verdict(3, $sformatf("%b", csr_wready));
    verdict(4, $sformatf("%b", csr_arready));
    verdict(5, $sformatf("%b", csr_bvalid));
    verdict(6, $sformatf("%b", csr_rvalid));
    verdict(7, $sformatf("%b", csr_bresp));
    verdict(8, $sformatf("%b", csr_rresp));
    verdict(9, $sformatf("%b", scan_out));
    $display("reset check dbf: %s", unknown == '0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
