// Acknowledge toggle against its response

module sequencer_publish
  import dbf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             csr_down,
  input  logic             csr_clear,
  input  logic             csr_request,
  input  logic             request_write,
  input  logic [9:0]       request_address,
  input  logic [15:0]      request_write_data,
  input  logic             frame_start,
  input  logic             early_tlast,
  input  logic             late_tlast,
  input  logic             misplaced_sof,
  input  logic [1:0]       discarded,
  input  logic             receiving,
  input  logic             dropping,
  input  logic [LANES-1:0] lane_idle,
  input  logic             merging,
  input  logic [15:0]      tab_rdata [LANES]
);
  logic             bridge_down;
  logic             bridge_clear;
  logic             bridge_acknowledge;
  logic [15:0]      response_data;
  logic             response_error;
  logic             enable;
  logic [LANES-1:0] tab_write;
  logic [LANES-1:0] tab_read;
  logic [6:0]       tab_addr;
  logic [15:0]      tab_wdata;

  dbf_sequencer sequencer (.*);

  // Start in reset
  logic start = 1'b1;
  always_ff @(posedge clk) start <= 1'b0;
  always_comb if (start) assume (!rst_n);

  // Keep the previous edge's values
  logic        checked = 1'b0;
  logic        stopped_before;
  logic        toggle_before;
  logic [15:0] data_before;
  logic        error_before;
  always_ff @(posedge clk) begin
    checked <= 1'b1;
    stopped_before <= sequencer.u_side.stopped;
    toggle_before <= bridge_acknowledge;
    data_before <= response_data;
    error_before <= response_error;
  end

  // The response never loads at an edge where the toggle flips while the partner looks
  always_comb begin
    if (checked && !stopped_before && bridge_acknowledge != toggle_before) begin
      assert (response_data == data_before && response_error == error_before);
    end
  end

  // Invariant for the induction
  always_comb assert (!(sequencer.publishing && sequencer.reading));
endmodule
