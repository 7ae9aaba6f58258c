// Frame sequencer and registers

module dbf_sequencer
  import dbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   csr_down,
  input  logic                   csr_clear,
  input  logic                   csr_request,
  input  logic                   request_write,
  input  logic [9:0]             request_address,
  input  logic [15:0]            request_write_data,
  output logic                   bridge_down,
  output logic                   bridge_clear,
  output logic                   bridge_acknowledge,
  output logic [15:0]            response_data,
  output logic                   response_error,

  input  logic                   frame_start,
  input  logic                   early_tlast,
  input  logic                   late_tlast,
  input  logic                   misplaced_sof,
  input  logic [1:0]             discarded,
  input  logic                   receiving,
  input  logic                   dropping,
  input  logic [LANES-1:0]       lane_idle,
  input  logic                   merging,
  output logic                   enable,

  output logic [LANES-1:0]       tab_write,
  output logic [LANES-1:0]       tab_read,
  output logic [6:0]             tab_addr,
  output logic [15:0]            tab_wdata,
  input  logic [15:0]            tab_rdata [LANES]
);

  // Sequencer strobe, west-spine strobe, three lane edges, west-spine data register
  localparam int TABLE_READ_CYCLES = 6;

  localparam logic [2:0] CONTROL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] ERRORS = 3'd3;
  localparam logic [2:0] DROPPED = 3'd4;
  localparam logic [2:0] FRAMES = 3'd5;

  logic        running;
  logic        pending;
  logic        publishing;
  logic        take;
  logic        flip;
  logic        table_access;
  logic        register_access;
  logic [1:0]  lane;
  logic [2:0]  register_index;
  logic        table_refused;
  logic        busy;
  logic [2:0]  errors;
  logic [15:0] dropped_count;
  logic [15:0] frame_count;
  logic [15:0] register_value;
  logic        reading;
  logic [1:0]  reading_lane;
  logic [2:0]  read_wait;
  logic        read_done;

  // Bridge handshake
  dbf_bridge_side u_side (
    .clk(clk),
    .rst_n(rst_n),
    .partner_down(csr_down),
    .partner_clear(csr_clear),
    .partner_toggle(csr_request),
    .flip(flip),
    .down(bridge_down),
    .clear(bridge_clear),
    .toggle(bridge_acknowledge),
    .running(running),
    .partner_in_reset(),
    .pending(pending),
    .publishing(publishing)
  );

  // Take a new request
  assign take = running && pending && !publishing && !reading;
  assign table_access = request_address[9];
  assign register_access = request_address[9:3] == 7'd0;
  assign lane = request_address[8:7];
  assign register_index = request_address[2:0];
  assign busy = receiving || !(&lane_idle) || merging;
  assign table_refused = enable || busy;

  // Select the register for a read
  always_comb begin
    register_value = '0;
    case (register_index)
      CONTROL: register_value = {15'd0, enable};
      STATUS: register_value = {14'd0, dropping, busy};
      ERRORS: register_value = {13'd0, errors};
      DROPPED: register_value = dropped_count;
      FRAMES: register_value = frame_count;
      default: register_value = '0;
    endcase
  end

  // Wait for the lane table read
  assign read_done = reading && (read_wait == 3'd1);
  assign flip = (take && !(table_access && !request_write)) || read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_lane <= '0;
      read_wait <= '0;
    end else begin
      if (take && table_access && !request_write) begin
        reading <= 1'b1;
        reading_lane <= lane;
        read_wait <= 3'(TABLE_READ_CYCLES);
      end else if (read_done || !running) begin
        reading <= 1'b0;
      end else if (reading) begin
        read_wait <= read_wait - 3'd1;
      end
    end
  end

  // Load the response
  // The response flip-flops take no reset, because the clk_csr half reads them. They load an
  // edge before the toggle flips, so a reset that lands as they load is never answered.
  always_ff @(posedge clk) begin
    if (read_done) begin
      response_data <= tab_rdata[reading_lane];
      response_error <= 1'b0;
    end else if (take) begin
      response_data <= (register_access && !request_write) ? register_value : '0;
      response_error <= table_access ? (request_write && table_refused) : !register_access;
    end
  end

  // Strobe the lane tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_write <= '0;
      tab_read <= '0;
      tab_addr <= '0;
      tab_wdata <= '0;
    end else begin
      tab_write <= '0;
      tab_read <= '0;
      if (take && table_access) begin
        tab_addr <= request_address[6:0];
        tab_wdata <= request_write_data;
        if (request_write) begin
          tab_write[lane] <= !table_refused;
        end else begin
          tab_read[lane] <= 1'b1;
        end
      end
    end
  end

  // Write CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (take && register_access && request_write && register_index == CONTROL) begin
      enable <= request_write_data[0];
    end
  end

  // Collect the framing errors
  // A flag set in the cycle of its clearing write stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      if (take && register_access && request_write && register_index == ERRORS) begin
        errors <= (errors & ~request_write_data[2:0]) | {misplaced_sof, late_tlast, early_tlast};
      end else begin
        errors <= errors | {misplaced_sof, late_tlast, early_tlast};
      end
    end
  end

  // Count discarded range bins, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (take && register_access && request_write && register_index == DROPPED) begin
      dropped_count <= '0;
    end else if (discarded != 2'd0) begin
      if (dropped_count > 16'hffff - 16'(discarded)) begin
        dropped_count <= 16'hffff;
      end else begin
        dropped_count <= dropped_count + 16'(discarded);
      end
    end
  end

  // Count frames, wrapping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_start) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
