// Bridge handshake side

module dbf_bridge_side (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_down,
  input  logic partner_clear,
  input  logic partner_toggle,
  input  logic flip,
  output logic down,
  output logic clear,
  output logic toggle,
  output logic running,
  output logic partner_in_reset,
  output logic pending,
  output logic publishing
);

  logic halted;
  logic stopped;
  logic resume;

  // Sample the partner's reset state
  // The synchronizer has no reset of its own, so that a side in reset still sees the partner's
  // true state and never takes its own reset for the partner's.
  dbf_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_partner_down (
    .clk(clk),
    .rst_n(1'b1),
    .d(partner_down),
    .q(partner_in_reset)
  );

  // Decide when the partner no longer looks at our toggle
  assign stopped = partner_in_reset || partner_clear;
  assign resume = halted && !down && !partner_in_reset && clear;

  // Track own reset and halt
  // The toggle flips an edge after flip, once the registers that go with it have settled.
  // A reset that lands while they load clears the waiting flip, so they are never published.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down <= 1'b1;
      halted <= 1'b1;
      publishing <= 1'b0;
    end else begin
      publishing <= running && flip;

      if (clear && partner_clear) begin
        down <= 1'b0;
      end

      if (partner_in_reset) begin
        halted <= 1'b1;
      end else if (resume) begin
        halted <= 1'b0;
      end
    end
  end

  // Clear the toggle by handshake
  // These two flip-flops are read by the other clock domain, so they take no asynchronous reset.
  // They clear only after the partner has stopped looking.
  always_ff @(posedge clk) begin
    if (resume) begin
      clear <= 1'b0;
    end else if (halted && stopped) begin
      clear <= 1'b1;
    end

    if (halted && stopped) begin
      toggle <= 1'b0;
    end else if (running && publishing) begin
      toggle <= !toggle;
    end
  end

  assign running = !halted;
  assign pending = toggle != partner_toggle;

endmodule
