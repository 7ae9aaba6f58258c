// Request toggle against its request

module csr_publish (
  input  logic        clk_csr,
  input  logic        rst_n,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_awvalid,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  input  logic        csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic        csr_arvalid,
  input  logic        csr_rready,
  input  logic        core_down,
  input  logic        core_clear,
  input  logic        core_acknowledge,
  input  logic [15:0] core_read_data,
  input  logic        core_error
);
  logic        csr_awready;
  logic        csr_wready;
  logic [1:0]  csr_bresp;
  logic        csr_bvalid;
  logic        csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rvalid;
  logic        bridge_down;
  logic        bridge_clear;
  logic        bridge_request;
  logic        bridge_write;
  logic [9:0]  bridge_address;
  logic [15:0] bridge_write_data;

  dbf_csr csr (.*);

  // Start in reset
  logic start = 1'b1;
  always_ff @(posedge clk_csr) start <= 1'b0;
  always_comb if (start) assume (!rst_n);

  // Keep the previous edge's values
  logic        checked = 1'b0;
  logic        stopped_before;
  logic        toggle_before;
  logic        write_before;
  logic [9:0]  address_before;
  logic [15:0] data_before;
  always_ff @(posedge clk_csr) begin
    checked <= 1'b1;
    stopped_before <= csr.u_side.stopped;
    toggle_before <= bridge_request;
    write_before <= bridge_write;
    address_before <= bridge_address;
    data_before <= bridge_write_data;
  end

  // The request never loads at an edge where the toggle flips while the partner looks
  always_comb begin
    if (checked && !stopped_before && bridge_request != toggle_before) begin
      assert (bridge_write == write_before && bridge_address == address_before
              && bridge_write_data == data_before);
    end
  end

  // Invariant for the induction
  always_comb assert (!csr.publishing || csr.state == 2'd1);  // WAIT
endmodule
