// Empty sub-band grouper, receiver sum as built in release 1.0

module dbf_grouper_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic [1:0]  request_valid,
  input  logic        request_half,
  input  logic        request_parity,
  input  logic [5:0]  request_word,
  input  logic        request_first,
  input  logic [63:0] captured [4],

  input  logic [2:0]  empty_index,
  output logic [1:0]  empty_band,
  output logic        prepared,

  output logic        busy
);

  // Channel k is sample k of the pair of words: the lower and upper cell of the first
  // memory of the half, then those of the second.
  logic [1:0]  valid_read;
  logic        half_read;
  logic        parity_read;
  logic [5:0]  word_read;
  logic        first_read;

  logic [1:0]  valid_captured;
  logic        half_captured;
  logic        parity_captured;
  logic [5:0]  word_captured;
  logic        first_captured;

  logic [1:0]  valid_absolute;
  logic        parity_absolute;
  logic [5:0]  word_absolute;
  logic        first_absolute;
  logic [16:0] absolute_i [4];
  logic [16:0] absolute_q [4];

  logic [1:0]  valid_magnitude;
  logic        parity_magnitude;
  logic [5:0]  word_magnitude;
  logic        first_magnitude;
  logic [17:0] magnitude [4];

  logic [1:0]  valid_sum;
  logic        parity_sum;
  logic [5:0]  word_sum;
  logic        first_sum;
  logic [20:0] sum [4];

  logic [20:0] minimum [4];
  logic [1:0]  band [4];
  logic        smaller [4];
  logic [1:0]  chosen [4];
  logic [1:0]  empty_table [8];

  logic [63:0] word [2];
  logic [15:0] part_i [4];
  logic [15:0] part_q [4];
  logic        band_done;
  logic        cell_done;

  // Follow the read into the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_read <= '0;
      half_read <= 1'b0;
      parity_read <= 1'b0;
      word_read <= '0;
      first_read <= 1'b0;
      valid_captured <= '0;
      half_captured <= 1'b0;
      parity_captured <= 1'b0;
      word_captured <= '0;
      first_captured <= 1'b0;
    end else if (advance) begin
      valid_read <= request_valid;
      half_read <= request_half;
      parity_read <= request_parity;
      word_read <= request_word;
      first_read <= request_first;
      valid_captured <= valid_read;
      half_captured <= half_read;
      parity_captured <= parity_read;
      word_captured <= word_read;
      first_captured <= first_read;
    end
  end

  // Split the captured words into samples
  assign word[0] = half_captured ? captured[2] : captured[0];
  assign word[1] = half_captured ? captured[3] : captured[1];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      part_i[k] = word[k / 2][32 * (k % 2) +: 16];
      part_q[k] = word[k / 2][32 * (k % 2) + 16 +: 16];
    end
  end

  // Take absolute values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_absolute <= '0;
      parity_absolute <= 1'b0;
      word_absolute <= '0;
      first_absolute <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        absolute_i[k] <= '0;
        absolute_q[k] <= '0;
      end
    end else if (advance) begin
      valid_absolute <= valid_captured;
      parity_absolute <= parity_captured;
      word_absolute <= word_captured;
      first_absolute <= first_captured;
      for (int k = 0; k < 4; k++) begin
        absolute_i[k] <= part_i[k][15] ? 17'd0 - {1'b1, part_i[k]} : {1'b0, part_i[k]};
        absolute_q[k] <= part_q[k][15] ? 17'd0 - {1'b1, part_q[k]} : {1'b0, part_q[k]};
      end
    end
  end

  // Add I and Q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_magnitude <= '0;
      parity_magnitude <= 1'b0;
      word_magnitude <= '0;
      first_magnitude <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        magnitude[k] <= '0;
      end
    end else if (advance) begin
      valid_magnitude <= valid_absolute;
      parity_magnitude <= parity_absolute;
      word_magnitude <= word_absolute;
      first_magnitude <= first_absolute;
      for (int k = 0; k < 4; k++) begin
        magnitude[k] <= {1'b0, absolute_i[k]} + {1'b0, absolute_q[k]};
      end
    end
  end

  // Sum over the 16 receivers of a sub-band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_sum <= '0;
      parity_sum <= 1'b0;
      word_sum <= '0;
      first_sum <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        sum[k] <= '0;
      end
    end else if (advance) begin
      valid_sum <= valid_magnitude;
      parity_sum <= parity_magnitude;
      word_sum <= word_magnitude;
      first_sum <= first_magnitude;
      for (int k = 0; k < 4; k++) begin
        if (valid_magnitude[k / 2]) begin
          sum[k] <= ((word_magnitude[3:0] == 4'd0) ? 21'd0 : sum[k]) + 21'(magnitude[k]);
        end
      end
    end
  end

  // Keep the smallest sum, the lowest sub-band on a tie
  assign band_done = word_sum[3:0] == 4'd15;
  assign cell_done = word_sum[5:4] == 2'd3;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      smaller[k] = (word_sum[5:4] == 2'd0) || (sum[k] < minimum[k]);
      chosen[k] = smaller[k] ? word_sum[5:4] : band[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        minimum[k] <= '0;
        band[k] <= '0;
      end
      for (int c = 0; c < 8; c++) begin
        empty_table[c] <= '0;
      end
      prepared <= 1'b0;
    end else if (advance) begin
      for (int k = 0; k < 4; k++) begin
        if (valid_sum[k / 2] && band_done) begin
          if (smaller[k]) begin
            minimum[k] <= sum[k];
          end
          band[k] <= chosen[k];
          if (cell_done) begin
            empty_table[{parity_sum, 2'(k)}] <= chosen[k];
          end
        end
      end
      prepared <= first_sum && valid_sum[0] && band_done && cell_done;
    end
  end

  // Look up the empty sub-band of a cell
  assign empty_band = empty_table[empty_index];

  assign busy = (valid_read | valid_captured | valid_absolute | valid_magnitude | valid_sum) != 2'd0;

endmodule
