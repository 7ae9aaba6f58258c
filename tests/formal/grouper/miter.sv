// Grouper against its release 1.0 form

module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [1:0]  request_valid,
  input  logic        request_half,
  input  logic        request_parity,
  input  logic [5:0]  request_word,
  input  logic        request_first,
  input  logic [63:0] captured [4],
  input  logic [2:0]  empty_index
);
  logic [1:0] band_reference, band_grouper;
  logic prepared_reference, prepared_grouper, busy_reference, busy_grouper;

  dbf_grouper_reference reference (.clk, .rst_n, .advance, .request_valid, .request_half, .request_parity,
    .request_word, .request_first, .captured, .empty_index, .empty_band(band_reference), .prepared(prepared_reference), .busy(busy_reference));
  dbf_grouper grouper (.clk, .rst_n, .advance, .request_valid, .request_half, .request_parity,
    .request_word, .request_first, .captured, .empty_index, .empty_band(band_grouper), .prepared(prepared_grouper), .busy(busy_grouper));

  // Start in reset
  logic start = 1'b1;
  always_ff @(posedge clk) start <= 1'b0;
  always_comb if (start) assume (!rst_n);

  // Compare outputs and every register
  // The restart flag has no twin, so its decode is asserted instead.
  always_comb begin
    assert (band_reference == band_grouper);
    assert (prepared_reference == prepared_grouper);
    assert (busy_reference == busy_grouper);
    assert (grouper.restart_magnitude == (grouper.word_magnitude[3:0] == 4'd0));
    for (int k = 0; k < 4; k++) begin
      assert (reference.sum[k] == grouper.sum[k]);
      assert (reference.minimum[k] == grouper.minimum[k]);
      assert (reference.band[k] == grouper.band[k]);
      assert (reference.magnitude[k] == grouper.magnitude[k]);
    end
    assert (reference.word_magnitude == grouper.word_magnitude);
    assert (reference.valid_sum == grouper.valid_sum);
    assert (reference.word_sum == grouper.word_sum);
    assert (reference.valid_read == grouper.valid_read);
    assert (reference.half_read == grouper.half_read);
    assert (reference.parity_read == grouper.parity_read);
    assert (reference.word_read == grouper.word_read);
    assert (reference.first_read == grouper.first_read);
    assert (reference.valid_captured == grouper.valid_captured);
    assert (reference.half_captured == grouper.half_captured);
    assert (reference.parity_captured == grouper.parity_captured);
    assert (reference.word_captured == grouper.word_captured);
    assert (reference.first_captured == grouper.first_captured);
    assert (reference.valid_absolute == grouper.valid_absolute);
    assert (reference.parity_absolute == grouper.parity_absolute);
    assert (reference.word_absolute == grouper.word_absolute);
    assert (reference.first_absolute == grouper.first_absolute);
    assert (reference.valid_magnitude == grouper.valid_magnitude);
    assert (reference.parity_magnitude == grouper.parity_magnitude);
    assert (reference.first_magnitude == grouper.first_magnitude);
    assert (reference.parity_sum == grouper.parity_sum);
    assert (reference.first_sum == grouper.first_sum);
    assert (reference.prepared == grouper.prepared);
    for (int k = 0; k < 4; k++) begin
      assert (reference.absolute_i[k] == grouper.absolute_i[k]);
      assert (reference.absolute_q[k] == grouper.absolute_q[k]);
    end
    for (int c = 0; c < 8; c++) assert (reference.empty_table[c] == grouper.empty_table[c]);
  end
endmodule
