// AXI4-Lite register port

module dbf_csr
  import dbf_pkg::*;
(
  input  logic        clk_csr,
  input  logic        rst_n,

  input  logic [11:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  output logic        bridge_down,
  output logic        bridge_clear,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [15:0] bridge_write_data,
  input  logic        core_down,
  input  logic        core_clear,
  input  logic        core_acknowledge,
  input  logic [15:0] core_read_data,
  input  logic        core_error
);

  localparam logic [31:0] IDENTIFIER = 32'h0DBF_0001;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [15:0] write_data;
  logic        write_strobe_full;
  logic        read_address_held;
  logic [9:0]  read_address;
  logic        write_stale;
  logic        read_stale;
  logic        access_write;

  logic        start_write;
  logic        start_read;
  logic        start;
  logic        selected_write;
  logic [9:0]  selected_address;
  logic        identifier_read;
  logic        forwarded;
  logic        refused;
  logic        dropped;
  logic        answer_local;
  logic        issue;
  logic        flip;
  logic        running;
  logic        core_in_reset;
  logic        accepting;
  logic        pending;
  logic        publishing;
  logic        response_ready;
  logic        response_error;
  logic [31:0] response_data;
  logic        response_taken;

  // Bridge handshake
  dbf_bridge_side u_side (
    .clk(clk_csr),
    .rst_n(rst_n),
    .partner_down(core_down),
    .partner_clear(core_clear),
    .partner_toggle(core_acknowledge),
    .flip(flip),
    .down(bridge_down),
    .clear(bridge_clear),
    .toggle(bridge_request),
    .running(running),
    .partner_in_reset(core_in_reset),
    .pending(pending),
    .publishing(publishing)
  );

  // Accept nothing while the clk domain is in reset or the bridge is not yet clear
  assign accepting = running && !core_in_reset;

  // Hold write address, write data and read address
  // A request held while the bridge is halted is stale: the clk half may have been reset
  // since the port took it, so it is answered SLVERR and never forwarded.
  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_stale <= 1'b0;
      read_stale <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      if (csr_awvalid && csr_awready) begin
        write_address_held <= 1'b1;
      end else if (start_write) begin
        write_address_held <= 1'b0;
      end

      if (csr_wvalid && csr_wready) begin
        write_data_held <= 1'b1;
      end else if (start_write) begin
        write_data_held <= 1'b0;
      end

      if (csr_arvalid && csr_arready) begin
        read_address_held <= 1'b1;
      end else if (start_read) begin
        read_address_held <= 1'b0;
      end

      if (start_write) begin
        write_stale <= 1'b0;
      end else if (!running && (write_address_held || write_data_held)) begin
        write_stale <= 1'b1;
      end

      if (start_read) begin
        read_stale <= 1'b0;
      end else if (!running && read_address_held) begin
        read_stale <= 1'b1;
      end

      csr_awready <= accepting && (!(write_address_held || (csr_awvalid && csr_awready)) || start_write);
      csr_wready <= accepting && (!(write_data_held || (csr_wvalid && csr_wready)) || start_write);
      csr_arready <= accepting && (!(read_address_held || (csr_arvalid && csr_arready)) || start_read);
    end
  end

  always_ff @(posedge clk_csr) begin
    if (csr_awvalid && csr_awready) begin
      write_address <= csr_awaddr[11:2];
    end
    if (csr_wvalid && csr_wready) begin
      write_data <= csr_wdata[15:0];
      write_strobe_full <= csr_wstrb == 4'hf;
    end
    if (csr_arvalid && csr_arready) begin
      read_address <= csr_araddr[11:2];
    end
  end

  // Pick the next access, a write first
  assign selected_write = write_address_held && write_data_held;
  assign selected_address = selected_write ? write_address : read_address;

  // Decode the address
  always_comb begin
    identifier_read = 1'b0;
    forwarded = 1'b0;
    if (selected_address[9]) begin
      forwarded = selected_address[6:0] < 7'(ENTRY_COUNT);
    end else if (selected_address == 10'd0) begin
      identifier_read = !selected_write;
    end else if (selected_write) begin
      forwarded = (selected_address == 10'd1) || (selected_address == 10'd3) || (selected_address == 10'd4);
    end else begin
      forwarded = selected_address <= 10'd5;
    end
  end

  // Answer locally, or pass the access to the clk half
  assign refused = !identifier_read && (!forwarded || (selected_write && !write_strobe_full));
  assign dropped = !identifier_read && (!running || (selected_write ? write_stale : read_stale));
  assign answer_local = identifier_read || refused || dropped;
  assign issue = !answer_local && running;
  assign start = (state == IDLE) && (selected_write || read_address_held) && (answer_local || issue);
  assign start_write = start && selected_write;
  assign start_read = start && !selected_write;
  assign flip = start && issue;

  // Load the request for the clk half
  // The request flip-flops take no reset, because the clk half reads them. They load an edge
  // before the toggle flips.
  always_ff @(posedge clk_csr) begin
    if (flip) begin
      bridge_write <= selected_write;
      bridge_address <= selected_address;
      bridge_write_data <= write_data;
    end
  end

  // Wait for the acknowledge, or drop the access when the clk half halts
  assign response_ready = (state == WAIT) && (!running || !(pending || publishing));
  assign response_error = !running || core_error;
  assign response_taken = (csr_bvalid && csr_bready) || (csr_rvalid && csr_rready);

  assign response_data = {16'd0, core_read_data};

  // Step the access
  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && answer_local) begin
            access_write <= selected_write;
            state <= RESPOND;
          end else if (start) begin
            access_write <= selected_write;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response_ready) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (response_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the response channels
  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n) begin
      csr_bvalid <= 1'b0;
      csr_bresp <= OKAY;
      csr_rvalid <= 1'b0;
      csr_rresp <= OKAY;
      csr_rdata <= '0;
    end else begin
      if (csr_bvalid && csr_bready) begin
        csr_bvalid <= 1'b0;
      end
      if (csr_rvalid && csr_rready) begin
        csr_rvalid <= 1'b0;
      end

      if (start && answer_local && selected_write) begin
        csr_bvalid <= 1'b1;
        csr_bresp <= SLVERR;
      end
      if (start && answer_local && !selected_write) begin
        csr_rvalid <= 1'b1;
        csr_rresp <= identifier_read ? OKAY : SLVERR;
        csr_rdata <= identifier_read ? IDENTIFIER : '0;
      end
      if (response_ready && access_write) begin
        csr_bvalid <= 1'b1;
        csr_bresp <= response_error ? SLVERR : OKAY;
      end
      if (response_ready && !access_write) begin
        csr_rvalid <= 1'b1;
        csr_rresp <= response_error ? SLVERR : OKAY;
        csr_rdata <= response_error ? '0 : response_data;
      end
    end
  end

endmodule
