// Four-state reset bench of the lane

`timescale 1ns / 1ps

module reset_x_lane_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [127:0] in_data = 'x;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_abort = 1'b0;
  logic [9:0]   in_tag = 'x;
  logic         in_free;
  logic         tab_write = 1'b0;
  logic         tab_read = 1'b0;
  logic [6:0]   tab_addr = 'x;
  logic [15:0]  tab_wdata = 'x;
  logic [15:0]  tab_rdata;
  logic         tab_idle;
  logic [63:0]  out_data;
  logic         out_valid;
  logic [9:0]   out_tag;
  logic [6:0]   out_doppler;
  logic [3:0]   out_azimuth;
  logic         out_slot = 1'b0;
  logic         out_credit = 1'b0;

  localparam int OUTPUTS = 4;
  string names [OUTPUTS] = '{"in_free", "tab_idle", "out_valid", "scan_out"};
  logic [OUTPUTS-1:0] unknown = '0;
  logic checking = 1'b0;
  int samples = 0;

  dbf_lane dut (.*);

  always #4.340 clk = !clk;

  // Sample the control outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      unknown[0] |= $isunknown(in_free);
      unknown[1] |= $isunknown(tab_idle);
      unknown[2] |= $isunknown(out_valid);
      unknown[3] |= $isunknown(scan_out);
    end
  end

  // Offer the lane its output slot once every four cycles
  logic [1:0] frame = '0;

  always @(posedge clk) begin
    frame <= frame + 2'd1;
    out_slot <= frame == 2'd0;
  end

  // Print one output's verdict
  task automatic verdict(input int index, input string value);
    $display("  %-12s %-12s %s", names[index], value, unknown[index] ? "FAIL" : "PASS");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Assert the resets before the first clock edge, as a power-on reset does
    // Every register is unknown until then. Clock edges before the reset
    // would run the RTL's assertions on unknown state.
    $display("reset check dbf_lane: asserting rst_n at %0t", $time);
    #1.0;
    rst_n = 1'b0;

    // Check from the second edge in reset to the end
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (20) @(posedge clk);
    $display("reset check dbf_lane: releasing rst_n at %0t", $time);
    #1.0;
    rst_n = 1'b1;
    repeat (64) @(posedge clk);
    @(negedge clk);
    #0.1;

    $display("reset check dbf_lane: %0d samples of each output", samples);
    verdict(0, $sformatf("%b", in_free));
    verdict(1, $sformatf("%b", tab_idle));
    verdict(2, $sformatf("%b", out_valid));
    verdict(3, $sformatf("%b", scan_out));
    $display("reset check dbf_lane: %s", unknown == '0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
