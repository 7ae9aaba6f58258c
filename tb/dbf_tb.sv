// Scheldt-DBF top-level testbench

`timescale 1ns / 1ps

module dbf_tb;

  // Case files
  localparam string CASES = "tests/cases/bench/";
  localparam int CUBE_LIMIT = 16;
  localparam int TABLE_SET_LIMIT = 8;
  localparam int SEGMENT_LIMIT = 256;
  localparam int WORD_LIMIT = 32768;
  localparam int STATUS_LIMIT = 64;

  // Fields of pc_tuser
  localparam int AZIMUTH_WIDTH = dbf_pkg::AZIMUTH_WIDTH;
  localparam int DOPPLER_WIDTH = dbf_pkg::DOPPLER_WIDTH;
  localparam int RANGE_SHIFT = AZIMUTH_WIDTH + DOPPLER_WIDTH;
  localparam int USER_WIDTH = RANGE_SHIFT + dbf_pkg::TAG_WIDTH;

  // Lane tables
  localparam int LANES = 4;
  localparam int ENTRIES = 114;
  localparam int ENTRY_SLOTS = 128;

  // Segment mark codes
  localparam int MARK_PAUSE = 1;
  localparam int MARK_HOLD = 2;
  localparam int MARK_DRAIN = 3;
  localparam int MARK_ALIGN = 4;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h010;
  localparam logic [11:0] ADDRESS_FRAMES = 12'h014;
  localparam logic [11:0] ADDRESS_TABLES = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h0DBF_0001;

  // Access outcomes
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABANDONED = 16;
  localparam int NO_RESPONSE = 17;

  // Access timing
  localparam int TIMING_RANDOM = 0;
  localparam int TIMING_NOW = 1;

  // Drive inputs 1 ns after a rising edge and sample outputs at the falling edge. Verilator runs the
  // nonblocking assignments of initial blocks as blocking ones, which would race the design's registers.
  localparam real DRIVE_DELAY = 1.0;

  // Limits
  localparam int CSR_TIMEOUT = 2000;
  localparam longint DRAIN_TIMEOUT = 8000;
  localparam int RANGE_BIN_LIMIT = 32 * dbf_pkg::AZ_POINTS;

  // Time range bins only from the ninth on, after the two credits of every lane are spent
  localparam int STEADY_START = 8;

  // Rounds of the lanes run, and their sink stall in cycles from each round's first beat
  // The stall holds the lane of the round's first range bin until after range bin 8 arrives, so that
  // range bin 8 waits at the boundary for that lane's free half.
  localparam int ROUNDS = 4;
  localparam int ROUND_BINS = 9;
  localparam int STALL_START = 1500;
  localparam int STALL_LENGTH = 2200;

  // Early TLAST at the in_free of its lane's previous range bin
  // At full rate that in_free meets the abort at the lane's pins when the TLAST is taken 2,636 cycles after
  // the previous range bin's first beat. The figure follows from the lane's read schedule and was measured
  // on the RTL, so the framing run places its aborts from two cycles before it to two after.
  localparam longint FREE_OFFSET = 2636;

  // Sink stall of the framing run
  // The stall starts 256 cycles after the first beat of its range bin, clear of the in_free pulses that come
  // about 80 cycles after each first beat in steady state, so no lane finishes a half while it lasts.
  localparam int FRAMING_STALL_DELAY = 256;
  localparam int FRAMING_STALL_REACH = 4096;
  localparam int FRAMING_STALL_HOLD = 1000;

  // After the framing run's stall the next lane frees a half about 400 cycles after the early TLAST, so a
  // longer wait for the range bin that follows means that it did not go to the half kept by its lane.
  localparam longint KEPT_HALF_WAIT = 64;

  // Run options
  string test_name;
  string period_text;
  int seed;
  real period_ns;

  // Ports
  logic clk;
  logic clk_csr;
  logic rst_n;
  logic rst_csr_n;
  logic [127:0] cube_tdata;
  logic cube_tvalid;
  logic cube_tready;
  logic cube_tlast;
  logic [0:0] cube_tuser;
  logic [63:0] pc_tdata;
  logic pc_tvalid;
  logic pc_tready;
  logic [USER_WIDTH-1:0] pc_tuser;
  logic [11:0] csr_awaddr;
  logic csr_awvalid;
  logic csr_awready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_wvalid;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready;
  logic [11:0] csr_araddr;
  logic csr_arvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic scan_mode;

  dbf dut (
    .clk(clk),
    .clk_csr(clk_csr),
    .rst_n(rst_n),
    .rst_csr_n(rst_csr_n),
    .cube_tdata(cube_tdata),
    .cube_tvalid(cube_tvalid),
    .cube_tready(cube_tready),
    .cube_tlast(cube_tlast),
    .cube_tuser(cube_tuser),
    .pc_tdata(pc_tdata),
    .pc_tvalid(pc_tvalid),
    .pc_tready(pc_tready),
    .pc_tuser(pc_tuser),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // Case data
  logic [127:0] cube_pool [0:CUBE_LIMIT * 512];
  logic [31:0] table_pool [0:TABLE_SET_LIMIT * LANES * ENTRIES];
  logic [63:0] segment_records [0:SEGMENT_LIMIT];
  logic [95:0] word_records [0:WORD_LIMIT];
  logic [63:0] status_records [0:STATUS_LIMIT];
  int segment_count;
  int word_count;
  int status_count;
  int scenario_resets;
  int first_table_set;
  longint total_beats;

  // Expected words by pc_tuser
  typedef struct {
    logic [63:0] data;
    bit optional;
  } expected_t;

  expected_t scoreboard [int][$];
  int bin_order [int][$];
  int bins_of_range [int][$];
  int section;
  int required_left;
  int words_seen;
  longint last_word_cycle;
  int optional_seen;

  // Run state
  bit checking;
  longint cycle;
  int error_count;
  int unsigned random_state_low;
  int unsigned random_state_high;
  longint beats_accepted;
  longint beat0_cycles [$];
  int status_index;
  int marks_reached;
  int marks_handled;
  int mark_code;
  int mark_argument;
  bit stream_done;
  int presented_segment;
  int presented_beat;
  longint tlast_cycle;
  bit after_aligned;
  bit replacement_bins [int];
  int csr_epoch;
  int bridge_accesses;
  int control_writes;
  bit control_enable;
  int leading_bins;
  logic [15:0] table_shadow [LANES][ENTRIES];

  // Source and sink behaviour
  int gap_percent;
  int gap_longest;
  int long_gap_per_mille;
  bit garbage_when_idle;
  int sink_ready_percent;
  int csr_ready_percent;

  // Report an error
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == 41) begin
      $display("ERROR further errors not printed");
    end
  endfunction

  // Draw a random number, xorshift on two words
  function automatic int unsigned random_next();
    int unsigned x;
    int unsigned y;
    x = random_state_low;
    y = random_state_high;
    random_state_low = y;
    x = x ^ (x << 23);
    x = x ^ (x >> 17);
    x = x ^ y ^ (y >> 26);
    random_state_high = x;
    return x + y;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic string describe_key(int key);
    return $sformatf("range %0d Doppler %0d azimuth %0d", key >> RANGE_SHIFT,
                     (key >> AZIMUTH_WIDTH) & ((1 << DOPPLER_WIDTH) - 1), key & ((1 << AZIMUTH_WIDTH) - 1));
  endfunction

  // Clocks with aligned rising edges
  initial begin
    clk = 1'b0;
    clk_csr = 1'b0;
    period_ns = 8.68;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    #(period_ns);
    forever begin
      clk = 1'b1;
      clk_csr = ~clk_csr;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load the case files
  task automatic load_cases();
    $readmemh({CASES, "cubes.hex"}, cube_pool);
    $readmemh({CASES, "tables.hex"}, table_pool);
    $readmemh({CASES, test_name, ".segments.hex"}, segment_records);
    $readmemh({CASES, test_name, ".words.hex"}, word_records);
    $readmemh({CASES, test_name, ".status.hex"}, status_records);
    segment_count = int'(segment_records[0][15:0]);
    first_table_set = int'(segment_records[0][23:16]);
    scenario_resets = int'(segment_records[0][31:24]);
    word_count = int'(word_records[0]);
    status_count = int'(status_records[0]);
    if (cube_pool[0] == 0 || table_pool[0] == 0 || segment_count == 0 || status_count == 0) begin
      fail($sformatf("case files of %s are missing or empty", test_name));
    end
    if (segment_count > SEGMENT_LIMIT || word_count > WORD_LIMIT || status_count > STATUS_LIMIT) begin
      fail($sformatf("case files of %s exceed the bench's arrays", test_name));
    end
    total_beats = 0;
    for (int i = 1; i <= segment_count; i++) begin
      total_beats += longint'(segment_records[i][18:9]) * (longint'(segment_records[i][47:32]) + 1);
    end
    $display("cases %s: %0d segments, %0d beats, %0d expected words, %0d status checks, %0d resets",
             test_name, segment_count, total_beats, word_count, status_count, scenario_resets);
  endtask

  // Fill the scoreboard with one section of expected words
  function automatic void load_section(int number);
    int loaded;
    expected_t entry;
    loaded = 0;
    for (int i = 1; i <= word_count; i++) begin
      if (int'(word_records[i][95:92]) == number) begin
        entry.data = word_records[i][63:0];
        entry.optional = word_records[i][88];
        scoreboard[int'(word_records[i][85:64])].push_back(entry);
        if (bin_order[(i - 1) / 512].size() == 0) begin
          bins_of_range[int'(word_records[i][85:64]) >> RANGE_SHIFT].push_back((i - 1) / 512);
        end
        bin_order[(i - 1) / 512].push_back(int'(word_records[i][85:64]));
        if (!entry.optional) begin
          required_left++;
        end
        loaded++;
      end
    end
    $display("cycle %0d: section %0d expects %0d words, %0d of them required", cycle, number, loaded,
             required_left);
  endfunction

  // Close a section when rst_n cuts it off
  function automatic void close_section();
    int missing;
    int unseen;
    missing = 0;
    unseen = 0;
    foreach (scoreboard[key]) begin
      expected_t queue [$];
      queue = scoreboard[key];
      foreach (queue[i]) begin
        if (queue[i].optional) begin
          unseen++;
        end else begin
          missing++;
          if (missing <= 4) begin
            fail($sformatf("word missing at reset: %s, expected %016h", describe_key(key), queue[i].data));
          end
        end
      end
    end
    $display("cycle %0d: section %0d closed by reset, %0d optional words seen, %0d lost", cycle, section,
             optional_seen, unseen);
    scoreboard.delete();
    bin_order.delete();
    bins_of_range.delete();
    required_left = 0;
    optional_seen = 0;
    section++;
    load_section(section);
  endfunction

  // Check that a range bin's words leave in the model's cell and azimuth order
  function automatic void check_order(int key);
    int candidates [$];
    int found;
    found = -1;
    candidates = bins_of_range[key >> RANGE_SHIFT];
    foreach (candidates[i]) begin
      if (found < 0 && bin_order[candidates[i]].size() > 0 && bin_order[candidates[i]][0] == key) begin
        found = candidates[i];
      end
    end
    if (found >= 0) begin
      void'(bin_order[found].pop_front());
      return;
    end
    foreach (candidates[i]) begin
      int queue [$];
      queue = bin_order[candidates[i]];
      foreach (queue[j]) begin
        if (found < 0 && queue[j] == key) begin
          found = candidates[i];
          fail($sformatf("word out of order: %s before %s", describe_key(key), describe_key(queue[0])));
          bin_order[candidates[i]].delete(j);
        end
      end
    end
  endfunction

  // Check one output word against the model
  function automatic void check_word(int key, logic [63:0] data);
    expected_t queue [$];
    int index;
    words_seen++;
    last_word_cycle = cycle;
    if (!scoreboard.exists(key) || scoreboard[key].size() == 0) begin
      fail($sformatf("unexpected word %016h at %s", data, describe_key(key)));
      return;
    end
    queue = scoreboard[key];
    index = -1;
    foreach (queue[i]) begin
      if (index < 0 && queue[i].data == data) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("wrong word at %s: got %016h, expected %016h", describe_key(key), data, queue[0].data));
      index = 0;
    end
    check_order(key);
    if (queue[index].optional) begin
      optional_seen++;
    end else begin
      required_left--;
    end
    scoreboard[key].delete(index);
    if (words_seen % 512 == 0) begin
      $display("cycle %0d: %0d words checked, %0d required still to come", cycle, words_seen, required_left);
    end
  endfunction

  // Monitor the point-cloud stream
  logic [63:0] held_data;
  logic [USER_WIDTH-1:0] held_user;
  bit held_valid;
  int clk_since_reset;

  always @(negedge clk) begin
    if (checking && (!rst_n || clk_since_reset < 2)) begin
      if (pc_tvalid) begin
        fail("pc_tvalid high in reset or within two cycles of its release");
      end
      if (cube_tready) begin
        fail("cube_tready high in reset or within two cycles of its release");
      end
    end else if (checking) begin
      if (held_valid && !(pc_tvalid && pc_tdata == held_data && pc_tuser == held_user)) begin
        fail($sformatf("pc_* changed while waiting for pc_tready: %0d %016h %06h after %016h %06h", pc_tvalid,
                       pc_tdata, pc_tuser, held_data, held_user));
      end
      if (pc_tvalid && pc_tready) begin
        check_word(int'(pc_tuser), pc_tdata);
      end
    end
    held_valid <= rst_n && pc_tvalid && !pc_tready;
    held_data <= pc_tdata;
    held_user <= pc_tuser;
    clk_since_reset <= rst_n ? clk_since_reset + 1 : 0;
  end

  // Drive pc_tready
  int sink_mode;
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLED = 2;
  localparam int SINK_WINDOW = 3;

  longint stall_from;
  longint stall_to;

  always @(posedge clk) begin
    case (sink_mode)
      SINK_ALWAYS: pc_tready <= 1'b1;
      SINK_RANDOM: pc_tready <= random_percent(sink_ready_percent);
      SINK_WINDOW: pc_tready <= !(cycle >= stall_from && cycle < stall_to);
      default: pc_tready <= 1'b0;
    endcase
  end

  // Monitor the AXI4-Lite responses
  int csr_since_reset;
  int writes_open;
  int reads_open;
  int write_addresses;
  int write_datas;
  bit b_held;
  bit r_held;
  logic [1:0] b_held_response;
  logic [1:0] r_held_response;
  logic [31:0] r_held_data;

  int csr_edges_in_clk_reset;

  // Allow three edges for rst_n to pass the port's synchronizer and ready register
  always @(negedge clk_csr) begin
    if (checking && csr_edges_in_clk_reset >= 3 && (csr_awready || csr_wready || csr_arready)) begin
      fail("AXI4-Lite port ready while the clk domain is in reset");
    end
    csr_edges_in_clk_reset <= rst_n ? 0 : csr_edges_in_clk_reset + 1;
    if (!rst_csr_n || csr_since_reset < 2) begin
      if (checking && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)) begin
        fail("AXI4-Lite ready or response valid high in rst_csr_n or within two cycles of its release");
      end
      write_addresses <= 0;
      write_datas <= 0;
      writes_open <= 0;
      reads_open <= 0;
      b_held <= 1'b0;
      r_held <= 1'b0;
    end else begin

      // Respond only to accepted requests
      if (csr_bvalid && writes_open == 0) begin
        fail("write response without an accepted write");
      end
      if (csr_rvalid && reads_open == 0) begin
        fail("read response without an accepted read");
      end
      if (csr_bvalid && csr_bresp != 2'd0 && csr_bresp != 2'd2) begin
        fail($sformatf("write response code %0d", csr_bresp));
      end
      if (csr_rvalid && csr_rresp != 2'd0 && csr_rresp != 2'd2) begin
        fail($sformatf("read response code %0d", csr_rresp));
      end

      // Hold a response until it is taken
      if (b_held && !(csr_bvalid && csr_bresp == b_held_response)) begin
        fail("write response changed before csr_bready");
      end
      if (r_held && !(csr_rvalid && csr_rresp == r_held_response && csr_rdata == r_held_data)) begin
        fail("read response changed before csr_rready");
      end
      b_held <= csr_bvalid && !csr_bready;
      r_held <= csr_rvalid && !csr_rready;
      b_held_response <= csr_bresp;
      r_held_response <= csr_rresp;
      r_held_data <= csr_rdata;

      // Count requests against responses
      begin
        int addresses;
        int datas;
        addresses = write_addresses + int'(csr_awvalid && csr_awready);
        datas = write_datas + int'(csr_wvalid && csr_wready);
        if (addresses > 0 && datas > 0) begin
          addresses--;
          datas--;
          writes_open <= writes_open + 1 - int'(csr_bvalid && csr_bready);
        end else begin
          writes_open <= writes_open - int'(csr_bvalid && csr_bready);
        end
        write_addresses <= addresses;
        write_datas <= datas;
        reads_open <= reads_open + int'(csr_arvalid && csr_arready) - int'(csr_rvalid && csr_rready);
      end
    end
    csr_since_reset <= rst_csr_n ? csr_since_reset + 1 : 0;
  end

  function automatic int random_delay();
    if (random_percent(60)) begin
      return 0;
    end
    return 1 + random_below(3);
  endfunction

  function automatic bit is_clk_register(logic [11:0] address);
    return address[11:2] != ADDRESS_ID[11:2];
  endfunction

  function automatic logic [15:0] entry_mask(int entry);
    if (entry < 64) begin
      return 16'h007F;
    end
    if (entry == 113) begin
      return 16'h001F;
    end
    return 16'hFFFF;
  endfunction

  function automatic logic [11:0] entry_address(int lane, int entry);
    return ADDRESS_TABLES + 12'(lane * 'h200) + 12'(entry * 4);
  endfunction

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      ABANDONED: return "abandoned";
      NO_RESPONSE: return "no response";
      default: return $sformatf("code %0d", response);
    endcase
  endfunction

  // Wait for the next drive point, just after a rising edge
  task automatic csr_step();
    @(posedge clk_csr);
    #(DRIVE_DELAY);
  endtask

  // Write requests, served one at a time
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_timing;
  int write_result;
  bit write_pending;
  event write_taken;

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int timing = TIMING_RANDOM);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_timing = timing;
    write_pending = 1'b1;
  endtask

  task automatic wait_write(output int response);
    wait (!write_pending);
    response = write_result;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response, input int timing = TIMING_RANDOM);
    post_write(address, data, strobe, timing);
    wait_write(response);
  endtask

  // Drive a write, address and data each after its own random delay
  initial begin
    write_pending = 1'b0;
    forever begin
      int epoch;
      int address_wait;
      int data_wait;
      int waited;
      bit address_done;
      bit data_done;
      bit done;
      wait (write_pending);
      epoch = csr_epoch;
      address_wait = write_timing == TIMING_RANDOM ? random_delay() : 0;
      data_wait = write_timing == TIMING_RANDOM ? random_delay() : 0;
      address_done = 1'b0;
      data_done = 1'b0;
      write_result = NO_RESPONSE;
      if (write_timing == TIMING_RANDOM) begin
        csr_step();
      end
      waited = 0;
      while (!(address_done && data_done) && csr_epoch == epoch && waited < CSR_TIMEOUT) begin
        bit address_taken;
        bit data_taken;
        if (!address_done && address_wait == 0) begin
          csr_awaddr = write_address;
          csr_awvalid = 1'b1;
        end
        if (!data_done && data_wait == 0) begin
          csr_wdata = write_data;
          csr_wstrb = write_strobe;
          csr_wvalid = 1'b1;
        end
        @(negedge clk_csr);
        address_taken = csr_awvalid && csr_awready;
        data_taken = csr_wvalid && csr_wready;
        csr_step();
        if (csr_epoch == epoch) begin
          if (address_taken) begin
            address_done = 1'b1;
            csr_awvalid = 1'b0;
            csr_awaddr = 12'(random_next());
          end else if (address_wait > 0) begin
            address_wait--;
          end
          if (data_taken) begin
            data_done = 1'b1;
            csr_wvalid = 1'b0;
            csr_wdata = random_next();
          end else if (data_wait > 0) begin
            data_wait--;
          end
        end
        waited++;
      end
      if (csr_epoch != epoch) begin
        write_result = ABANDONED;
      end else if (!(address_done && data_done)) begin
        fail($sformatf("write request at address %03h never taken", write_address));
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
      end else begin
        ->write_taken;

        // Take the response with a random csr_bready
        waited = 0;
        do begin
          csr_bready = random_percent(csr_ready_percent);
          @(negedge clk_csr);
          done = csr_bvalid && csr_bready;
          write_result = int'(csr_bresp);
          csr_step();
          waited++;
        end while (!done && csr_epoch == epoch && waited < CSR_TIMEOUT);
        if (csr_epoch != epoch) begin
          write_result = ABANDONED;
        end else begin
          csr_bready = 1'b0;
          if (!done) begin
            fail($sformatf("no write response at address %03h", write_address));
            write_result = NO_RESPONSE;
          end
        end
      end
      if (write_result == OKAY && is_clk_register(write_address)) begin
        bridge_accesses++;
      end
      if (write_result == OKAY && write_address >= ADDRESS_TABLES && int'(write_address[8:2]) < ENTRIES) begin
        table_shadow[write_address[10:9]][write_address[8:2]] =
          write_data[15:0] & entry_mask(int'(write_address[8:2]));
      end
      write_pending = 1'b0;
    end
  end

  // Read requests, served one at a time
  logic [11:0] read_address;
  logic [31:0] read_data;
  int read_timing;
  int read_result;
  bit read_pending;
  event read_taken;

  task automatic post_read(input logic [11:0] address, input int timing = TIMING_RANDOM);
    read_address = address;
    read_timing = timing;
    read_pending = 1'b1;
  endtask

  task automatic wait_read(output logic [31:0] data, output int response);
    wait (!read_pending);
    data = read_data;
    response = read_result;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output int response,
                          input int timing = TIMING_RANDOM);
    post_read(address, timing);
    wait_read(data, response);
  endtask

  // Drive a read with a random csr_rready
  initial begin
    read_pending = 1'b0;
    forever begin
      int epoch;
      int waited;
      bit done;
      wait (read_pending);
      epoch = csr_epoch;
      read_result = NO_RESPONSE;
      read_data = '0;
      if (read_timing == TIMING_RANDOM) begin
        csr_step();
        repeat (random_delay()) csr_step();
      end
      csr_araddr = read_address;
      csr_arvalid = 1'b1;
      waited = 0;
      do begin
        @(negedge clk_csr);
        done = csr_arready;
        csr_step();
        waited++;
      end while (!done && csr_epoch == epoch && waited < CSR_TIMEOUT);
      if (csr_epoch == epoch) begin
        csr_arvalid = 1'b0;
        csr_araddr = 12'(random_next());
        if (!done) begin
          fail($sformatf("read request at address %03h never taken", read_address));
        end else begin
          ->read_taken;
          waited = 0;
          do begin
            csr_rready = random_percent(csr_ready_percent);
            @(negedge clk_csr);
            done = csr_rvalid && csr_rready;
            read_result = int'(csr_rresp);
            read_data = csr_rdata;
            csr_step();
            waited++;
          end while (!done && csr_epoch == epoch && waited < CSR_TIMEOUT);
          if (csr_epoch == epoch) begin
            csr_rready = 1'b0;
            if (!done) begin
              fail($sformatf("no read response at address %03h", read_address));
              read_result = NO_RESPONSE;
            end
          end
        end
      end
      if (csr_epoch != epoch) begin
        read_result = ABANDONED;
      end
      if (read_result == OKAY && is_clk_register(read_address)) begin
        bridge_accesses++;
      end
      read_pending = 1'b0;
    end
  end

  // Checked accesses, served one at a time
  localparam int CHECK_WRITE = 0;
  localparam int CHECK_READ = 1;

  int check_kind;
  logic [11:0] check_address;
  logic [31:0] check_data;
  logic [31:0] check_mask;
  logic [3:0] check_strobe;
  int check_expected;
  string check_what;
  logic [31:0] check_read_data;
  bit check_pending;

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input int expected,
                              input string what, input logic [3:0] strobe = 4'hF);
    check_kind = CHECK_WRITE;
    check_address = address;
    check_data = data;
    check_strobe = strobe;
    check_expected = expected;
    check_what = what;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input int expected,
                             input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
    check_kind = CHECK_READ;
    check_address = address;
    check_data = value;
    check_mask = mask;
    check_expected = expected;
    check_what = what;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    expect_read(address, 0, OKAY, "register read", 32'h0);
    data = check_read_data;
  endtask

  function automatic string describe_address(logic [11:0] address);
    if (address >= ADDRESS_TABLES) begin
      return $sformatf("%03h (lane %0d entry %0d)", address, address[10:9], address[8:2]);
    end
    return $sformatf("%03h", address);
  endfunction

  // Carry out a checked access and compare
  initial begin
    check_pending = 1'b0;
    forever begin
      int response;
      wait (check_pending);
      if (check_kind == CHECK_WRITE) begin
        csr_write(check_address, check_data, check_strobe, response);
        if (response != check_expected) begin
          fail($sformatf("%s: write %08h to %s answered %s, expected %s", check_what, check_data,
                         describe_address(check_address), response_name(response), response_name(check_expected)));
        end
      end else begin
        csr_read(check_address, check_read_data, response);
        if (response != check_expected) begin
          fail($sformatf("%s: read of %s answered %s, expected %s", check_what, describe_address(check_address),
                         response_name(response), response_name(check_expected)));
        end else if ((check_read_data & check_mask) != (check_data & check_mask)) begin
          fail($sformatf("%s: read of %s gave %08h, expected %08h", check_what, describe_address(check_address),
                         check_read_data & check_mask, check_data & check_mask));
        end
      end
      check_pending = 1'b0;
    end
  end

  task automatic write_control(input logic [31:0] value);
    expect_write(ADDRESS_CONTROL, value, OKAY, "CONTROL");
    control_writes++;
    control_enable = value[0];
  endtask

  // Load a table set into the four lanes
  task automatic load_tables(input int set);
    int base;
    base = 1 + set * LANES * ENTRIES;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        expect_write(entry_address(lane, entry), table_pool[base + lane * ENTRIES + entry], OKAY, "table load");
      end
    end
    $display("cycle %0d: table set %0d loaded", cycle, set);
  endtask

  // Read back every lane entry
  task automatic verify_tables(input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        expect_read(entry_address(lane, entry), 32'(table_shadow[lane][entry]), OKAY, what);
      end
    end
    $display("cycle %0d: tables read back (%s)", cycle, what);
  endtask

  function automatic void clear_shadow();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_shadow[lane][entry] = '0;
      end
    end
  endfunction

  // Check the status registers against the model's next snapshot
  task automatic check_status(input string what);
    logic [63:0] record;
    logic [31:0] value;
    if (status_index >= status_count) begin
      fail($sformatf("%s: no status record left in the cases", what));
      return;
    end
    record = status_records[1 + status_index];
    status_index++;
    read_register(ADDRESS_ERRORS, value);
    if (value != 32'(record[34:32])) begin
      fail($sformatf("%s: ERRORS is %08h, expected %08h", what, value, record[34:32]));
    end
    read_register(ADDRESS_DROPPED, value);
    if (value != 32'(record[15:0])) begin
      fail($sformatf("%s: DROPPED is %08h, expected %08h", what, value, record[15:0]));
    end
    read_register(ADDRESS_FRAMES, value);
    if (value != 32'(record[31:16])) begin
      fail($sformatf("%s: FRAMES is %08h, expected %08h", what, value, record[31:16]));
    end
    read_register(ADDRESS_STATUS, value);
    if (value[1] != record[35] || value[31:2] != '0) begin
      fail($sformatf("%s: STATUS is %08h, expected DROPPING %0d", what, value, record[35]));
    end
    $display("cycle %0d: status checked (%s): ERRORS %0h DROPPED %0d FRAMES %0d DROPPING %0d", cycle, what,
             record[34:32], record[15:0], record[31:16], record[35]);
  endtask

  // Wait for every required word and an idle block
  task automatic drain(input string what);
    int polls;
    logic [31:0] value;
    if (last_word_cycle < cycle) begin
      last_word_cycle = cycle;
    end
    while (required_left > 0 && cycle - last_word_cycle < DRAIN_TIMEOUT) begin
      @(posedge clk);
    end
    if (required_left > 0) begin
      int shown;
      shown = 0;
      fail($sformatf("%s: %0d words missing", what, required_left));
      foreach (scoreboard[key]) begin
        expected_t queue [$];
        queue = scoreboard[key];
        foreach (queue[i]) begin
          if (!queue[i].optional && shown < 6) begin
            fail($sformatf("missing word %s, expected %016h", describe_key(key), queue[i].data));
            shown++;
          end
        end
      end
    end
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value[0]) begin
      fail($sformatf("%s: STATUS.BUSY still set", what));
    end
    repeat (64) @(posedge clk);
    $display("cycle %0d: drained (%s), %0d words checked", cycle, what, words_seen);
  endtask

  // Settle the distributor after the source stops
  task automatic settle();
    repeat (16) @(posedge clk);
  endtask

  // Assert and release the resets
  longint accepted_at_reset;

  task automatic assert_clk_reset();
    rst_n = 1'b0;
    accepted_at_reset = beats_accepted;
    bridge_accesses = 0;
    clear_shadow();
    close_section();
  endtask

  // Check that no beat was taken between rst_n and setting ENABLE
  task automatic check_held_after_reset();
    if (beats_accepted != accepted_at_reset) begin
      fail($sformatf("%0d beats accepted after rst_n with ENABLE clear", beats_accepted - accepted_at_reset));
    end
  endtask

  task automatic release_clk_reset();
    rst_n = 1'b1;
    $display("cycle %0d: rst_n released", cycle);
  endtask

  task automatic assert_csr_reset();
    csr_epoch++;
    rst_csr_n = 1'b0;
    bridge_accesses = 0;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready = 1'b0;
    csr_rready = 1'b0;
  endtask

  // Bring the count of bridge accesses to an odd or even number
  task automatic make_parity(input int parity);
    logic [31:0] value;
    if (bridge_accesses % 2 != parity) begin
      read_register(ADDRESS_CONTROL, value);
    end
    $display("cycle %0d: %0d accesses since the last reset", cycle, bridge_accesses);
  endtask

  // Wait for the next drive point, just after a rising edge
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // Stream the cube segments
  task automatic drive_stream();
    clk_step();
    for (int index = 1; index <= segment_count; index++) begin
      logic [63:0] record;
      int first;
      int count;
      int cube;
      int repeats;
      int code;
      bit clean;
      bit free_half;
      longint target;
      record = segment_records[index];
      first = int'(record[8:0]);
      count = int'(record[18:9]);
      cube = int'(record[23:19]);
      clean = record[26];
      repeats = int'(record[47:32]) + 1;
      code = int'(record[55:48]);
      presented_segment = index;
      presented_beat = 0;

      // Every lane has two halves after rst_n, so the first eight range bins each find a free half in their
      // lane. At each of their boundaries cube_tready must be high as soon as beat 0 is presented, whatever
      // the sink does. This holds for a run whose only CONTROL write set ENABLE, before any reset after the
      // first and while every segment so far was a whole range bin.
      free_half = clean && index >= 2 && index <= 2 * LANES && leading_bins == index - 1 && section == 0
                  && csr_epoch == 0 && control_writes == 1 && control_enable;
      if (clean && leading_bins == index - 1) begin
        leading_bins = index;
      end

      // Stop for the test at a mark
      if (code == MARK_PAUSE || code == MARK_DRAIN) begin
        cube_tvalid = 1'b0;
        mark_code = code;
        mark_argument = int'(record[63:56]);
        marks_reached++;
        wait (marks_handled >= marks_reached);
        clk_step();
      end

      // Idle until the early TLAST lands at the in_free of the lane's previous range bin
      if (code == MARK_ALIGN) begin
        target = beat0_cycles[beat0_cycles.size() - LANES] + FREE_OFFSET + longint'($signed(record[63:56]));
        cube_tvalid = 1'b0;
        if (cycle + longint'(count) > target) begin
          fail($sformatf("segment %0d cannot end by cycle %0d, its lane's in_free", index, target));
        end
        while (cycle + longint'(count) < target) begin
          clk_step();
        end
      end

      for (int round = 0; round < repeats; round++) begin
        for (int i = 0; i < count; i++) begin
          int beat;
          bit ready;
          beat = (first + i) % 512;

          // Insert idle cycles
          if (random_percent(gap_percent) || random_per_mille(long_gap_per_mille)) begin
            int idle;
            idle = random_per_mille(long_gap_per_mille) ? 20 + random_below(200) : 1 + random_below(gap_longest);
            cube_tvalid = 1'b0;
            repeat (idle) begin
              if (garbage_when_idle) begin
                cube_tdata = {random_next(), random_next(), random_next(), random_next()};
                cube_tlast = random_next() % 2 == 1;
                cube_tuser = 1'(random_next() % 2);
              end
              clk_step();
            end
          end

          cube_tdata = cube_pool[1 + cube * 512 + beat];
          cube_tlast = record[25] && i == count - 1;
          cube_tuser = record[24] && i == 0;
          cube_tvalid = 1'b1;
          presented_beat = i;

          // Hand the presented beat to the test at a hold mark
          if (code == MARK_HOLD && round == 0 && i == 0) begin
            mark_code = code;
            mark_argument = int'(record[63:56]);
            marks_reached++;
          end

          do begin
            @(negedge clk);
            ready = cube_tready;
            if (clean && i > 0 && !ready && rst_n && clk_since_reset >= 2) begin
              fail($sformatf("cube_tready low within a range bin, segment %0d beat %0d", index, beat));
            end
            if (free_half && i == 0 && !ready) begin
              fail($sformatf("cube_tready low before range bin %0d after rst_n, with a free half in lane %0d", index - 1,
                             (index - 1) % LANES));
              free_half = 1'b0;
            end
            clk_step();
          end while (!ready);
          beats_accepted++;
          if (cube_tlast) begin
            tlast_cycle = cycle;
          end
          if (clean && i == 0 && after_aligned) begin
            replacement_bins[beat0_cycles.size()] = 1'b1;
            after_aligned = 1'b0;
          end
          if (clean && i == 0) begin
            beat0_cycles.push_back(cycle);
            $display("cycle %0d: range bin accepted from segment %0d (cube %0d)", cycle, index, cube);
          end else if (i == 0 && round == 0) begin
            $display("cycle %0d: segment %0d started (%0d beats from beat %0d of cube %0d, %0d times)", cycle,
                     index, count, first, cube, repeats);
          end
        end
      end

      // Check that the early TLAST met its lane's in_free
      if (code == MARK_ALIGN) begin
        if (tlast_cycle != target) begin
          fail($sformatf("early TLAST of segment %0d accepted at cycle %0d, lined up for %0d", index, tlast_cycle,
                         target));
        end
        $display("cycle %0d: early TLAST of segment %0d taken %0d cycles after its lane's previous range bin",
                 cycle, index, tlast_cycle - beat0_cycles[beat0_cycles.size() - LANES]);
        after_aligned = 1'b1;
      end
    end
    cube_tvalid = 1'b0;
    stream_done = 1'b1;
    $display("cycle %0d: stream sent, %0d beats", cycle, beats_accepted);
  endtask

  function automatic bit random_per_mille(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // Stream the cases, one run at a time
  bit stream_started;

  task automatic start_stream();
    stream_started = 1'b1;
  endtask

  task automatic wait_stream();
    wait (stream_done && marks_handled == marks_reached);
  endtask

  task automatic run_stream();
    start_stream();
    wait_stream();
  endtask

  initial begin
    stream_started = 1'b0;
    wait (stream_started);
    drive_stream();
  end

  // Serve the marks as the stream reaches them
  initial begin
    forever begin
      wait (marks_reached > marks_handled);
      handle_mark(marks_handled, mark_code, mark_argument);
      marks_handled++;
    end
  end

  task automatic handle_mark(input int number, input int code, input int argument);
    $display("cycle %0d: mark %0d (code %0d) reached", cycle, number, code);
    case (test_name)
      "registers": registers_mark(number);
      "reset_clk": reset_clk_mark(code, argument);
      "reset_clk_idle": reset_clk_idle_mark(argument);
      "framing": framing_mark(number, code, argument);
      "reset_both": reset_both_mark(argument);
      "lanes": lanes_mark(argument);
      default: begin
        if (code == MARK_DRAIN) begin
          drain($sformatf("mark %0d", number));
        end else begin
          settle();
        end
        check_status($sformatf("mark %0d", number));
      end
    endcase
  endtask

  // Load the tables and set ENABLE
  task automatic start_block(input int set);
    load_tables(set);
    write_control(32'h1);
  endtask

  // Drain, check the status and give the verdict
  task automatic finish_run();
    drain("end of run");
    check_status("end of run");
    if (section != scenario_resets) begin
      fail($sformatf("the bench applied %0d rst_n pulses, the cases expect %0d", section, scenario_resets));
    end
    if (status_index != status_count) begin
      fail($sformatf("%0d of %0d status checks used", status_index, status_count));
    end
    $display("run %s: %0d beats, %0d words checked, %0d errors, %0d cycles", test_name, beats_accepted,
             words_seen, error_count, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Run at full rate and measure the throughput
  task automatic test_workload();
    longint span;
    longint intervals;
    start_block(first_table_set);
    run_stream();
    intervals = longint'(beat0_cycles.size() - 1 - STEADY_START);
    if (intervals < 4) begin
      fail($sformatf("only %0d range bins timed", beat0_cycles.size()));
    end else begin
      span = beat0_cycles[beat0_cycles.size() - 1] - beat0_cycles[STEADY_START];
      if (span % intervals == 0) begin
        $display("FIGURE range_bin_cycles %0d", span / intervals);
      end else begin
        $display("FIGURE range_bin_cycles %0.2f", real'(span) / real'(intervals));
      end
      if (span > longint'(RANGE_BIN_LIMIT) * intervals) begin
        fail($sformatf("a range bin every %0.2f cycles, above %0d", real'(span) / real'(intervals),
                       RANGE_BIN_LIMIT));
      end
    end
  endtask

  // Gaps and backpressure, then a sink stall, then a ready sink
  task automatic test_traffic();
    int stall;
    longint accepted_at_stall;
    longint accepted_late;
    stall = seed % 2 == 1 ? 300 : 9000;
    gap_percent = 30;
    gap_longest = 6;
    long_gap_per_mille = 4;
    garbage_when_idle = 1'b1;
    sink_ready_percent = 60;
    sink_mode = SINK_RANDOM;
    start_block(first_table_set);
    start_stream();
    wait (beats_accepted >= total_beats / 4);
    sink_mode = SINK_STALLED;
    $display("cycle %0d: sink stalled for %0d cycles", cycle, stall);
    accepted_at_stall = beats_accepted;
    accepted_late = beats_accepted;
    for (int i = 0; i < stall; i++) begin
      if (i == stall - 1000) begin
        accepted_late = beats_accepted;
      end
      @(posedge clk);
    end

    // A stall of 9000 cycles outlasts the eight halves that the lanes can fill, so its last 1000 cycles
    // must take no beat.
    if (stall > 8000 && beats_accepted != accepted_late) begin
      fail($sformatf("%0d beats accepted late in a sink stall of %0d cycles", beats_accepted - accepted_late,
                     stall));
    end
    sink_mode = SINK_ALWAYS;
    $display("cycle %0d: sink always ready, %0d beats taken in the stall", cycle, beats_accepted - accepted_at_stall);
    wait_stream();
  endtask

  // Registers, tables and the port's rules
  task automatic test_registers();
    int write_response;
    int read_response;
    logic [31:0] value;

    // Check the reset values
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
    expect_read(ADDRESS_CONTROL, 0, OKAY, "CONTROL reset value");
    expect_read(ADDRESS_STATUS, 32'h2, OKAY, "STATUS reset value, synchronizing");
    check_status("reset values");
    verify_tables("reset values");

    // Check read and write of CONTROL
    write_control(32'hFFFF_FFFE);
    expect_read(ADDRESS_CONTROL, 0, OKAY, "CONTROL bit 0 clear");
    write_control(32'hFFFF_FFFF);
    expect_read(ADDRESS_CONTROL, 1, OKAY, "CONTROL unused bits");
    write_control(32'h0);
    expect_read(ADDRESS_CONTROL, 0, OKAY, "CONTROL cleared");

    // Check every entry width
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry += 1 + lane) begin
        expect_write(entry_address(lane, entry), 32'hFFFF_FFFF, OKAY, "table all ones");
      end
    end
    verify_tables("all ones");

    // Check that address bits 1:0 are ignored
    expect_read(12'h003, ID_VALUE, OKAY, "ID at 003");
    expect_write(entry_address(0, 1) + 12'h2, 32'h0000_0055, OKAY, "entry 1 at offset 2");
    expect_read(entry_address(0, 1) + 12'h1, 32'h55, OKAY, "entry 1 at offset 1");

    // Check the SLVERR cases
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h018;
        1: address = 12'h01C;
        2: address = 12'h100;
        3: address = 12'h400;
        4: address = 12'h7FC;
        default: address = 12'h0FC;
      endcase
      expect_read(address, 0, SLVERR, "unmapped");
      expect_write(address, 32'hFFFF_FFFF, SLVERR, "unmapped");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = ENTRIES; entry < ENTRY_SLOTS; entry++) begin
        expect_read(entry_address(lane, entry), 0, SLVERR, "lane entry above 113");
        expect_write(entry_address(lane, entry), 32'h0000_1234, SLVERR, "lane entry above 113");
      end
    end
    expect_write(ADDRESS_ID, 32'h0, SLVERR, "write to ID");
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFFF, SLVERR, "write to STATUS");
    expect_write(ADDRESS_FRAMES, 32'h0000_0007, SLVERR, "write to FRAMES");
    expect_write(ADDRESS_CONTROL, 32'h1, SLVERR, "CONTROL with strobe 1", 4'h1);
    expect_write(ADDRESS_CONTROL, 32'h1, SLVERR, "CONTROL with strobe E", 4'hE);
    expect_write(ADDRESS_CONTROL, 32'h1, SLVERR, "CONTROL with strobe 0", 4'h0);
    expect_write(entry_address(2, 70), 32'h0000_4321, SLVERR, "entry with strobe 3", 4'h3);
    expect_write(entry_address(3, 112), 32'h0000_4321, SLVERR, "entry with strobe 7", 4'h7);
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID after writes");
    expect_read(ADDRESS_CONTROL, 0, OKAY, "CONTROL after refused writes");
    check_status("after refused writes");
    verify_tables("after refused writes");
    $display("cycle %0d: register rules checked", cycle);

    // Load and read back every lane table
    load_tables(first_table_set);
    verify_tables("loaded");

    // Put a write and a read of one address in the same cycle
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = entry_address(i, i == 3 ? 112 : 40 + 20 * i);
      data = 32'(random_next());
      post_write(address, data, 4'hF, TIMING_NOW);
      post_read(address, TIMING_NOW);
      wait_write(write_response);
      wait_read(value, read_response);
      if (write_response != OKAY || read_response != OKAY ||
          value != 32'(data[15:0] & entry_mask(int'(address[8:2])))) begin
        fail($sformatf("write and read of %03h in one cycle: %s %s, read %08h after writing %08h", address,
                       response_name(write_response), response_name(read_response), value, data));
      end
    end
    load_tables(first_table_set);

    // Write and read CONTROL in one cycle, which also sets ENABLE for the stream
    post_write(ADDRESS_CONTROL, 32'h1, 4'hF, TIMING_NOW);
    post_read(ADDRESS_CONTROL, TIMING_NOW);
    wait_write(write_response);
    wait_read(value, read_response);
    if (write_response != OKAY || read_response != OKAY || value != 32'h1) begin
      fail($sformatf("write and read of CONTROL in one cycle: %s %s, read %08h", response_name(write_response),
                     response_name(read_response), value));
    end
    $display("cycle %0d: write before read checked", cycle);

    // Refuse table writes while enabled
    expect_write(entry_address(1, 65), 32'h0000_ABCD, SLVERR, "table write with ENABLE set");
    expect_write(entry_address(3, 0), 32'h0000_0041, SLVERR, "table write with ENABLE set");
    expect_read(entry_address(1, 65), 32'(table_shadow[1][65]), OKAY, "entry after refused write");
    expect_read(entry_address(3, 0), 32'(table_shadow[3][0]), OKAY, "entry after refused write");

    run_stream();
  endtask

  task automatic registers_mark(input int number);
    logic [31:0] value;
    int waited;
    case (number)

      // Clear ENABLE within a range bin and refuse table writes while busy
      0: begin
        settle();
        write_control(32'h0);
        expect_read(ADDRESS_STATUS, 32'h1, OKAY, "STATUS while receiving");
        expect_write(entry_address(0, 112), 32'h0000_7777, SLVERR, "table write while busy");
        expect_write(entry_address(2, 5), 32'h0000_0000, SLVERR, "table write while busy");
        expect_read(entry_address(0, 112), 32'(table_shadow[0][112]), OKAY, "table read while busy");
        $display("cycle %0d: ENABLE cleared within a range bin", cycle);
      end

      // Hold the next range bin at the boundary until ENABLE returns
      1: begin
        longint accepted_at_hold;
        accepted_at_hold = beats_accepted;
        repeat (200) @(posedge clk);
        if (beats_accepted != accepted_at_hold) begin
          fail("a range bin was accepted with ENABLE clear");
        end
        waited = 0;
        do begin
          read_register(ADDRESS_STATUS, value);
          waited++;
        end while (value[0] && waited < 2000);
        if (value[0]) begin
          fail("STATUS.BUSY never cleared");
        end
        if (beats_accepted != accepted_at_hold) begin
          fail("a range bin was accepted with ENABLE clear");
        end
        expect_write(entry_address(1, 112), 32'h0000_1357, OKAY, "table write while idle");
        expect_read(entry_address(1, 112), 32'h0000_1357, OKAY, "table write while idle");

        // Restore the entry, since the cases know only the loaded set
        expect_write(entry_address(1, 112), table_pool[1 + (first_table_set * LANES + 1) * ENTRIES + 112], OKAY,
                     "table restore");
        expect_read(entry_address(1, 112), 32'(table_shadow[1][112]), OKAY, "table restore");
        write_control(32'h1);
        $display("cycle %0d: ENABLE set again", cycle);
      end

      // Read the flags set by the framing errors
      2: begin
        settle();
        check_status("every error flag");
      end

      // Clear the flags and DROPPED
      default: begin
        settle();
        check_status("after the drop");
        expect_write(ADDRESS_ERRORS, 32'h2, OKAY, "ERRORS write 1 to clear");
        check_status("LATE_TLAST cleared");
        expect_write(ADDRESS_ERRORS, 32'h5, OKAY, "ERRORS write 1 to clear");
        expect_write(ADDRESS_DROPPED, 32'h0000_1234, OKAY, "DROPPED write");
        check_status("all cleared");
        expect_write(ADDRESS_FRAMES, 32'h0, SLVERR, "write to FRAMES");
      end
    endcase
  endtask

  // Read the flags of the framing errors so far, then clear them
  task automatic framing_flags(input int number);
    settle();
    check_status($sformatf("framing errors up to mark %0d", number));
    expect_write(ADDRESS_ERRORS, 32'h7, OKAY, "ERRORS write 1 to clear");
  endtask

  // Let the block go idle, then run source and sink at full rate
  task automatic framing_full_rate(input int number);
    int polls;
    logic [31:0] value;
    gap_percent = 0;
    sink_mode = SINK_ALWAYS;
    framing_flags(number);
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      polls++;
    end while (value[0] && polls < 1000);
    if (value[0]) begin
      fail("STATUS.BUSY still set before the full-rate part");
    end
    repeat (64) @(posedge clk);
    $display("cycle %0d: block idle, source and sink at full rate from here", cycle);
  endtask

  // Time the whole range bins since the first lined-up abort, leaving out the gaps that line them up
  task automatic check_rate_after_aborts();
    longint span;
    int intervals;
    int first;
    span = 0;
    intervals = 0;
    first = beat0_cycles.size();
    foreach (replacement_bins[index]) begin
      if (index < first) begin
        first = index;
      end
    end
    for (int i = first + 1; i < beat0_cycles.size(); i++) begin
      if (!replacement_bins.exists(i)) begin
        span += beat0_cycles[i] - beat0_cycles[i - 1];
        intervals++;
      end
    end
    if (intervals < 8) begin
      fail($sformatf("only %0d intervals timed after the lined-up aborts", intervals));
    end else begin
      $display("cycle %0d: after %0d lined-up aborts, a range bin every %0.2f cycles over %0d intervals", cycle,
               replacement_bins.num(), real'(span) / real'(intervals), intervals);
      if (span > longint'(RANGE_BIN_LIMIT) * intervals) begin
        fail($sformatf("a range bin every %0.2f cycles after the lined-up aborts, above %0d",
                       real'(span) / real'(intervals), RANGE_BIN_LIMIT));
      end
    end
  endtask

  // Stall the sink until a range bin waits at a full block, then release it
  task automatic framing_stall(input int waiting_offset);
    int waiting_segment;
    int whole_before;
    longint accepted_at_hold;
    longint wait_cycles;
    int waited;
    waiting_segment = presented_segment + waiting_offset;
    repeat (FRAMING_STALL_DELAY) @(posedge clk);
    check_rate_after_aborts();
    sink_mode = SINK_STALLED;
    $display("cycle %0d: sink stalled until segment %0d waits at its first beat", cycle, waiting_segment);

    // Hold the full block, with every half in use
    waited = 0;
    while (!(presented_segment == waiting_segment && cube_tvalid) && waited < FRAMING_STALL_REACH) begin
      @(posedge clk);
      waited++;
    end
    if (waited == FRAMING_STALL_REACH) begin
      fail($sformatf("segment %0d not reached with the sink stalled, so the lanes hold fewer than eight range bins",
                     waiting_segment));
      sink_mode = SINK_ALWAYS;
      return;
    end
    accepted_at_hold = beats_accepted;
    repeat (FRAMING_STALL_HOLD) @(posedge clk);
    if (beats_accepted != accepted_at_hold || presented_segment != waiting_segment || presented_beat != 0) begin
      fail($sformatf("segment %0d was not held at its first beat by the stalled sink", waiting_segment));
    end
    whole_before = beat0_cycles.size();
    sink_mode = SINK_ALWAYS;
    $display("cycle %0d: sink released, segment %0d held for %0d cycles", cycle, waiting_segment,
             FRAMING_STALL_HOLD);

    // Check that the range bin after the early TLAST takes the half kept by its lane
    wait (beat0_cycles.size() > whole_before);
    wait_cycles = beat0_cycles[whole_before] - tlast_cycle - 1;
    $display("cycle %0d: range bin after the early TLAST taken %0d cycles after it", cycle, wait_cycles);
    if (wait_cycles > KEPT_HALF_WAIT) begin
      fail($sformatf("range bin after an early TLAST waited %0d cycles, as if its lane had kept no half",
                     wait_cycles));
    end
  endtask

  task automatic framing_mark(input int number, input int code, input int argument);
    case (code)
      MARK_DRAIN: framing_full_rate(number);
      MARK_HOLD: framing_stall(argument);
      default: framing_flags(number);
    endcase
  endtask

  // Framing errors, with gaps and backpressure
  task automatic test_framing();
    gap_percent = seed % 2 == 1 ? 10 : 30;
    gap_longest = seed % 2 == 1 ? 3 : 8;
    sink_ready_percent = seed % 2 == 1 ? 80 : 40;
    sink_mode = SINK_RANDOM;
    start_block(first_table_set);
    run_stream();
  endtask

  // Check the registers that rst_n clears
  task automatic check_cleared(input string what);
    expect_read(ADDRESS_CONTROL, 0, OKAY, {what, ", CONTROL"});
    expect_read(ADDRESS_ERRORS, 0, OKAY, {what, ", ERRORS"});
    expect_read(ADDRESS_DROPPED, 0, OKAY, {what, ", DROPPED"});
    expect_read(ADDRESS_FRAMES, 0, OKAY, {what, ", FRAMES"});
    expect_read(ADDRESS_STATUS, 32'h2, OKAY, {what, ", STATUS"});
  endtask

  // Present a write in rst_n, release, and read the entry at once
  task automatic release_with_waiting_write(input int lane, input int entry, input logic [15:0] data);
    int write_response;
    int read_response;
    logic [31:0] value;
    post_write(entry_address(lane, entry), 32'(data), 4'hF);
    repeat (8) csr_step();
    release_clk_reset();
    post_read(entry_address(lane, entry), TIMING_NOW);
    wait_write(write_response);
    wait_read(value, read_response);
    if (write_response != OKAY || read_response != OKAY || value != 32'(data & entry_mask(entry))) begin
      fail($sformatf("write held over rst_n, then read at its release: %s %s, read %08h after writing %04h",
                     response_name(write_response), response_name(read_response), value, data));
    end
    $display("cycle %0d: write held over rst_n answered %s, read at the release answered %s", cycle,
             response_name(write_response), response_name(read_response));
  endtask

  // Access in the first cycle after rst_n ends
  task automatic first_write_after_clk_reset(input int lane, input int entry, input logic [15:0] data);
    int response;
    csr_write(entry_address(lane, entry), 32'(data), 4'hF, response, TIMING_NOW);
    if (response != OKAY) begin
      fail($sformatf("first write after rst_n answered %s", response_name(response)));
    end
    expect_read(entry_address(lane, entry), 32'(data & entry_mask(entry)), OKAY, "first write after rst_n");
    $display("cycle %0d: first write after rst_n answered %s", cycle, response_name(response));
  endtask

  task automatic first_read_after_clk_reset(input logic [11:0] address, input logic [31:0] expected);
    int response;
    logic [31:0] value;
    csr_read(address, value, response, TIMING_NOW);
    if (response != OKAY || value != expected) begin
      fail($sformatf("first read after rst_n of %03h: %s %08h, expected OKAY %08h", address,
                     response_name(response), value, expected));
    end
    $display("cycle %0d: first read after rst_n answered %s", cycle, response_name(response));
  endtask

  // Drive a write's address, data or both by hand
  // The bench's write driver serves one write at a time, so a second write held behind it, or a write
  // cut in half by rst_n, goes through this task and take_write_response.
  task automatic send_write(input logic [11:0] address, input logic [31:0] data, input bit with_address = 1'b1,
                            input bit with_data = 1'b1);
    bit address_done;
    bit data_done;
    int waited;
    address_done = !with_address;
    data_done = !with_data;
    waited = 0;
    while (!(address_done && data_done) && waited < CSR_TIMEOUT) begin
      bit address_taken;
      bit data_taken;
      if (!address_done) begin
        csr_awaddr = address;
        csr_awvalid = 1'b1;
      end
      if (!data_done) begin
        csr_wdata = data;
        csr_wstrb = 4'hF;
        csr_wvalid = 1'b1;
      end
      @(negedge clk_csr);
      address_taken = csr_awvalid && csr_awready;
      data_taken = csr_wvalid && csr_wready;
      csr_step();
      if (address_taken) begin
        address_done = 1'b1;
        csr_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        csr_wvalid = 1'b0;
      end
      waited++;
    end
    if (!(address_done && data_done)) begin
      fail($sformatf("hand-driven write to %s never taken", describe_address(address)));
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
    end
  endtask

  // Take a write response at once
  task automatic take_write_response(output int response);
    int waited;
    bit done;
    csr_bready = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_csr);
      done = csr_bvalid;
      response = int'(csr_bresp);
      csr_step();
      waited++;
    end while (!done && waited < CSR_TIMEOUT);
    csr_bready = 1'b0;
    if (!done) begin
      fail("no response to the hand-driven write");
      response = NO_RESPONSE;
    end
  endtask

  // Wait until the port offers a write response that the master does not take
  task automatic wait_response_held();
    int waited;
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
    end while (!csr_bvalid && waited < CSR_TIMEOUT);
    csr_step();
    if (!csr_bvalid) begin
      fail("no write response to hold");
    end
  endtask

  // Wait until the port takes accesses again after rst_n
  task automatic wait_port_ready();
    int waited;
    waited = 0;
    do begin
      @(negedge clk_csr);
      waited++;
    end while (!(csr_awready || csr_wready || csr_arready) && waited < CSR_TIMEOUT);
    csr_step();
    if (waited >= CSR_TIMEOUT) begin
      fail("AXI4-Lite port not ready after rst_n");
    end
  endtask

  // Compare a response code
  task automatic check_response(input string what, input int response, input int expected);
    if (response != expected) begin
      fail($sformatf("%s answered %s, expected %s", what, response_name(response), response_name(expected)));
    end
    $display("cycle %0d: %s answered %s", cycle, what, response_name(response));
  endtask

  // Pulse rst_n for a number of clk_csr cycles
  task automatic pulse_clk_reset(input int length, input string what);
    assert_clk_reset();
    $display("cycle %0d: rst_n asserted with %s", cycle, what);
    repeat (length) csr_step();
    release_clk_reset();
  endtask

  // A write held behind a write response that the master leaves waiting over rst_n
  task automatic write_behind_response();
    int first_response;
    int held_response;
    csr_step();
    csr_ready_percent = 0;
    post_write(ADDRESS_ERRORS, 32'h7, 4'hF, TIMING_NOW);
    @(write_taken);
    send_write(ADDRESS_CONTROL, 32'h1);
    wait_response_held();
    repeat (2) csr_step();
    pulse_clk_reset(15, "a write of CONTROL held behind the response to ERRORS");

    // Take both responses well after the release
    repeat (20) csr_step();
    csr_ready_percent = 100;
    wait_write(first_response);
    check_response("write of ERRORS carried out before rst_n", first_response, OKAY);
    take_write_response(held_response);
    check_response("write of CONTROL held over rst_n", held_response, SLVERR);
    csr_ready_percent = 70;
    check_cleared("write held behind a response");
  endtask

  // A read held behind a write response that the master leaves waiting over rst_n
  task automatic read_behind_response();
    int first_response;
    int held_response;
    logic [31:0] value;
    write_control(32'h1);
    csr_step();
    csr_ready_percent = 0;
    post_write(ADDRESS_ERRORS, 32'h7, 4'hF, TIMING_NOW);
    @(write_taken);
    post_read(ADDRESS_CONTROL, TIMING_NOW);
    @(read_taken);
    wait_response_held();
    repeat (2) csr_step();
    pulse_clk_reset(15, "a read of CONTROL held behind the response to ERRORS");

    // Take both responses well after the release
    repeat (20) csr_step();
    csr_ready_percent = 100;
    wait_write(first_response);
    check_response("write of ERRORS carried out before rst_n", first_response, OKAY);
    wait_read(value, held_response);
    check_response("read of CONTROL held over rst_n", held_response, SLVERR);
    if (value != 0) begin
      fail($sformatf("read of CONTROL held over rst_n returned %08h, expected 0", value));
    end
    csr_ready_percent = 70;
    check_cleared("read held behind a response");
  endtask

  // Half a write taken before rst_n, the other half after the port runs again
  task automatic write_split_by_reset(input bit address_first);
    int response;
    string half;
    half = address_first ? "address" : "data";
    csr_step();
    send_write(ADDRESS_CONTROL, 32'h1, address_first, !address_first);
    pulse_clk_reset(10, $sformatf("the %s of a write of CONTROL taken", half));
    wait_port_ready();
    send_write(ADDRESS_CONTROL, 32'h1, !address_first, address_first);
    take_write_response(response);
    check_response($sformatf("write of CONTROL with its %s taken before rst_n", half), response, SLVERR);
    check_cleared($sformatf("write %s held", half));
  endtask

  // A write held behind a table read that rst_n cuts off
  task automatic write_behind_table_read();
    int read_response;
    int write_response;
    logic [31:0] value;
    write_control(32'h0);
    expect_write(entry_address(1, 64), 32'h0000_1234, OKAY, "table write before rst_n");
    csr_step();
    csr_ready_percent = 100;
    post_read(entry_address(1, 64), TIMING_NOW);
    @(read_taken);
    send_write(ADDRESS_CONTROL, 32'h1);
    if (!read_pending) begin
      fail("table read answered before the write behind it was taken");
    end
    pulse_clk_reset(10, "a write of CONTROL held behind a table read");

    // Take both responses at once
    wait_read(value, read_response);
    check_response("table read cut by rst_n", read_response, SLVERR);
    if (value != 0) begin
      fail($sformatf("table read cut by rst_n returned %08h, expected 0", value));
    end
    take_write_response(write_response);
    check_response("write of CONTROL held behind the table read", write_response, SLVERR);
    csr_ready_percent = 70;
    expect_read(entry_address(1, 64), 0, OKAY, "table entry after rst_n");
    check_cleared("write held behind a table read");
  endtask

  // Accesses held in the port over rst_n, with the stream stopped
  int tables_after_reset;

  task automatic reset_with_held_accesses(input int set);
    drain("before the held accesses");
    check_status("before the held accesses");
    tables_after_reset = set;
    write_behind_response();
    read_behind_response();
    write_split_by_reset(1'b1);
    write_split_by_reset(1'b0);
    write_behind_table_read();
  endtask

  // rst_n at a beat in traffic, the source going on
  task automatic reset_in_traffic(input int set);
    #1;
    assert_clk_reset();
    $display("cycle %0d: rst_n asserted in traffic, beat held on cube_*", cycle);
    repeat (3) csr_step();
    release_with_waiting_write(2, 3, 16'h0042);
    check_cleared("after rst_n");
    load_tables(set);
    check_held_after_reset();
    write_control(32'h1);
  endtask

  task automatic reset_clk_mark(input int code, input int set);
    case (code)
      MARK_HOLD: reset_in_traffic(set);
      default: reset_with_held_accesses(set);
    endcase
  endtask

  task automatic test_reset_clk();
    gap_percent = 5;
    gap_longest = 4;
    sink_ready_percent = 85;
    sink_mode = SINK_RANDOM;
    start_block(first_table_set);
    start_stream();

    // Hold the start of frame after the held accesses until ENABLE is set again
    wait (marks_handled == 2 && cube_tvalid);
    repeat (200) @(posedge clk);
    check_held_after_reset();
    load_tables(tables_after_reset);
    check_held_after_reset();
    $display("cycle %0d: %0d beats taken with ENABLE clear after rst_n", cycle, beats_accepted - accepted_at_reset);
    write_control(32'h1);
    expect_read(ADDRESS_CONTROL, 32'h1, OKAY, "CONTROL set after the held accesses");
    wait_stream();
  endtask

  // Pulse rst_n after a write is taken, before its response
  task automatic reset_with_write_in_flight(input logic [11:0] address, input logic [31:0] data);
    int response;
    post_write(address, data, 4'hF);
    @(write_taken);
    #1;
    assert_clk_reset();
    $display("cycle %0d: rst_n asserted with a write to %03h in flight", cycle, address);
    wait_write(response);
    if (response != OKAY && response != SLVERR) begin
      fail($sformatf("write in flight at rst_n answered %s", response_name(response)));
    end
    $display("cycle %0d: write in flight at rst_n answered %s", cycle, response_name(response));
    repeat (6) csr_step();
    release_clk_reset();
  endtask

  // Pulse rst_n after a read is taken, before its response
  task automatic reset_with_read_in_flight(input logic [11:0] address, input logic [31:0] value_before);
    int response;
    logic [31:0] value;
    post_read(address);
    @(read_taken);
    #1;
    assert_clk_reset();
    $display("cycle %0d: rst_n asserted with a read of %03h in flight", cycle, address);
    wait_read(value, response);
    if (!(response == SLVERR || (response == OKAY && value == value_before))) begin
      fail($sformatf("read in flight at rst_n answered %s %08h, expected SLVERR or OKAY %08h",
                     response_name(response), value, value_before));
    end
    $display("cycle %0d: read in flight at rst_n answered %s", cycle, response_name(response));
    repeat (6) csr_step();
    release_clk_reset();
  endtask

  // rst_n idle and with writes in flight, after odd and even counts
  task automatic reset_clk_idle_mark(input int set);
    drain("first frame");
    check_status("first frame");

    // Idle, after an even count, with a write held over the reset
    make_parity(0);
    csr_step();
    assert_clk_reset();
    $display("cycle %0d: rst_n asserted while idle", cycle);
    repeat (3) csr_step();
    release_with_waiting_write(1, 70, 16'h5A5A);
    check_cleared("idle rst_n");

    // Write of CONTROL in flight, after an odd count
    make_parity(1);
    reset_with_write_in_flight(ADDRESS_CONTROL, 32'h1);
    first_read_after_clk_reset(ADDRESS_CONTROL, 0);
    repeat (8) csr_step();
    check_cleared("write of CONTROL cut by rst_n");

    // Table write in flight, after an even count
    expect_write(entry_address(3, 112), 32'h0000_2468, OKAY, "table write before reset");
    make_parity(0);
    reset_with_write_in_flight(entry_address(3, 112), 32'h0000_1234);
    first_write_after_clk_reset(0, 5, 16'h002A);
    expect_read(entry_address(3, 112), 0, OKAY, "table write cut by rst_n");
    check_cleared("table write cut by rst_n");

    // Read in flight
    expect_write(entry_address(2, 77), 32'h0000_3C3C, OKAY, "table write before reset");
    reset_with_read_in_flight(entry_address(2, 77), 32'h0000_3C3C);
    first_read_after_clk_reset(entry_address(2, 77), 0);
    check_cleared("read cut by rst_n");

    // Idle, after an odd count
    make_parity(1);
    csr_step();
    assert_clk_reset();
    $display("cycle %0d: rst_n asserted while idle", cycle);
    repeat (3) csr_step();
    release_clk_reset();
    first_read_after_clk_reset(entry_address(0, 5), 0);
    check_cleared("second idle rst_n");
    load_tables(set);
    check_held_after_reset();
    write_control(32'h1);
  endtask

  task automatic test_reset_clk_idle();
    sink_ready_percent = 75;
    sink_mode = SINK_RANDOM;
    start_block(first_table_set);
    run_stream();
  endtask

  // rst_csr_n with a write in flight, then a read at the release
  task automatic csr_reset_in_flight(input logic [11:0] address, input logic [31:0] data, input int lane,
                                     input int entry);
    int response;
    logic [31:0] value;
    post_write(address, data, 4'hF);
    @(write_taken);
    #1;
    assert_csr_reset();
    $display("cycle %0d: rst_csr_n asserted with a write to %s in flight", cycle, describe_address(address));
    wait_write(response);
    if (response != ABANDONED) begin
      fail($sformatf("write in flight at rst_csr_n answered %s", response_name(response)));
    end
    repeat (4) csr_step();
    rst_csr_n = 1'b1;
    $display("cycle %0d: rst_csr_n released", cycle);

    // Present a read at once, which the port holds until the bridge is clear
    csr_read(entry_address(lane, entry), value, response, TIMING_NOW);
    if (response != OKAY || value != 32'(table_shadow[lane][entry])) begin
      fail($sformatf("first read after rst_csr_n: %s %08h, expected OKAY %08h", response_name(response), value,
                     table_shadow[lane][entry]));
    end
    $display("cycle %0d: first read after rst_csr_n answered %s", cycle, response_name(response));
  endtask

  // Cut a table write by rst_csr_n, which may take effect once but never later
  task automatic csr_reset_table_write(input int lane, input int entry, input int other_lane,
                                       input int other_entry);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] last_value;
    logic [31:0] value;
    old_value = table_shadow[lane][entry];
    new_value = ~old_value & entry_mask(entry);
    last_value = 16'h0013 & entry_mask(entry);
    csr_reset_in_flight(entry_address(lane, entry), 32'(new_value), other_lane, other_entry);
    read_register(entry_address(lane, entry), value);
    if (value != 32'(old_value) && value != 32'(new_value)) begin
      fail($sformatf("table write cut by rst_csr_n left %08h, neither %04h nor %04h", value, old_value, new_value));
    end
    $display("cycle %0d: table write cut by rst_csr_n was %s", cycle,
             value == 32'(new_value) ? "carried out" : "dropped");
    table_shadow[lane][entry] = value[15:0];
    expect_write(entry_address(lane, entry), 32'(last_value), OKAY, "table write after rst_csr_n");
    repeat (20) csr_step();
    expect_read(entry_address(lane, entry), 32'(last_value), OKAY, "no replay after rst_csr_n");
  endtask

  task automatic test_reset_csr();
    gap_percent = 5;
    gap_longest = 4;
    sink_ready_percent = 85;
    sink_mode = SINK_RANDOM;
    start_block(first_table_set);
    start_stream();

    // Odd count, then even count, in traffic
    wait (beats_accepted >= 700);
    expect_read(entry_address(0, 64), 32'(table_shadow[0][64]), OKAY, "table read in traffic");
    make_parity(1);
    csr_reset_in_flight(ADDRESS_CONTROL, 32'h1, 1, 100);
    expect_read(ADDRESS_CONTROL, 1, OKAY, "CONTROL after rst_csr_n");
    wait (beats_accepted >= 1800);
    make_parity(0);
    csr_reset_in_flight(ADDRESS_CONTROL, 32'h1, 2, 30);
    expect_read(ADDRESS_CONTROL, 1, OKAY, "CONTROL after rst_csr_n");
    wait_stream();
    drain("traffic");

    // Table writes in flight while idle
    write_control(32'h0);
    make_parity(1);
    csr_reset_table_write(3, 7, 2, 99);
    make_parity(0);
    csr_reset_table_write(0, 100, 1, 3);
    expect_read(ADDRESS_CONTROL, 0, OKAY, "CONTROL after rst_csr_n");
    verify_tables("after rst_csr_n");
  endtask

  // Both resets together in traffic
  task automatic reset_both_mark(input int set);
    int write_response;
    int read_response;
    logic [31:0] value;
    #1;
    assert_csr_reset();
    assert_clk_reset();
    $display("cycle %0d: rst_n and rst_csr_n asserted together in traffic", cycle);
    repeat (6) csr_step();
    rst_csr_n = 1'b1;
    release_clk_reset();

    // Present a write and a read of ID at once
    post_write(entry_address(2, 64), 32'h0000_0F0F, 4'hF, TIMING_NOW);
    post_read(ADDRESS_ID, TIMING_NOW);
    wait_write(write_response);
    wait_read(value, read_response);
    if (write_response != OKAY || read_response != OKAY || value != ID_VALUE) begin
      fail($sformatf("first accesses after both resets: %s, %s %08h", response_name(write_response),
                     response_name(read_response), value));
    end
    expect_read(entry_address(2, 64), 32'h0F0F, OKAY, "first write after both resets");
    check_cleared("after both resets");
    load_tables(set);
    check_held_after_reset();
    write_control(32'h1);
  endtask

  task automatic test_reset_both();
    gap_percent = 5;
    gap_longest = 4;
    sink_ready_percent = 85;
    sink_mode = SINK_RANDOM;
    start_block(first_table_set);
    run_stream();
  endtask

  // Record the words of each round by their offset from its first beat
  int round;
  longint round_start [ROUNDS];
  longint round_words [ROUNDS][$];

  always @(negedge clk) begin
    if (test_name == "lanes" && round >= 0 && pc_tvalid && pc_tready) begin
      round_words[round].push_back(((cycle - round_start[round]) << USER_WIDTH) | longint'(pc_tuser));
    end
  end

  function automatic string describe_entry(longint entry);
    return $sformatf("%s at offset %0d", describe_key(int'(entry & ((64'd1 << USER_WIDTH) - 1))),
                     entry >> USER_WIDTH);
  endfunction

  // Wait for the words of the rounds so far
  task automatic wait_rounds(input int rounds);
    while (words_seen < rounds * ROUND_BINS * 512 && cycle - last_word_cycle < DRAIN_TIMEOUT) begin
      @(posedge clk);
    end
  endtask

  // Let the previous round finish, then start the next on its lane's cycle of the slot frame
  task automatic lanes_mark(input int number);
    int polls;
    int lane;
    logic [31:0] value;
    wait_rounds(number);
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      polls++;
    end while (value[0] && polls < 200);
    if (value[0]) begin
      fail($sformatf("round %0d: STATUS.BUSY still set before it starts", number));
    end
    repeat (64) @(posedge clk);
    lane = (number * ROUND_BINS) % LANES;
    do begin
      @(negedge clk);
    end while (cycle % LANES != longint'(lane));
    $display("cycle %0d: round %0d starts on lane %0d", cycle, number, lane);
  endtask

  // Compare a round with round 0, range bin by range bin and word by word
  function automatic void compare_round(int number);
    int differences;
    longint start;
    start = beat0_cycles[number * ROUND_BINS];
    differences = 0;
    if ((start - beat0_cycles[0]) % LANES != longint'((number * ROUND_BINS) % LANES)) begin
      fail($sformatf("round %0d started %0d cycles after round 0, off its lane's slot cycle", number,
                     start - beat0_cycles[0]));
    end
    for (int bin = 1; bin < ROUND_BINS; bin++) begin
      longint offset;
      longint reference;
      offset = beat0_cycles[number * ROUND_BINS + bin] - start;
      reference = beat0_cycles[bin] - beat0_cycles[0];
      if (offset != reference) begin
        differences++;
        if (differences <= 4) begin
          fail($sformatf("round %0d: range bin %0d accepted at offset %0d, in round 0 at %0d", number, bin, offset,
                         reference));
        end
      end
    end
    if (round_words[number].size() != round_words[0].size()) begin
      differences++;
      fail($sformatf("round %0d: %0d words, round 0 %0d", number, round_words[number].size(),
                     round_words[0].size()));
    end
    foreach (round_words[number][i]) begin
      if (i < round_words[0].size() && round_words[number][i] != round_words[0][i]) begin
        differences++;
        if (differences <= 4) begin
          fail($sformatf("round %0d: word %0d is %s, in round 0 %s", number, i, describe_entry(round_words[number][i]),
                         describe_entry(round_words[0][i])));
        end
      end
    end
    $display("round %0d: range bin 8 accepted at offset %0d, %0d words, %0d differences from round 0", number,
             beat0_cycles[number * ROUND_BINS + ROUND_BINS - 1] - start, round_words[number].size(), differences);
  endfunction

  // Send one stream four times, each round starting one lane further on, with a sink stall at the same
  // offset. Every lane and its slot follow the same rules, so a round that starts one lane and one cycle
  // later must repeat every port event of round 0 at the same offset.
  task automatic test_lanes();
    start_block(first_table_set);
    stall_from = 0;
    stall_to = 0;
    sink_mode = SINK_WINDOW;
    start_stream();
    for (int number = 0; number < ROUNDS; number++) begin
      wait (beat0_cycles.size() > number * ROUND_BINS);
      round_start[number] = beat0_cycles[number * ROUND_BINS];
      stall_from = round_start[number] + STALL_START;
      stall_to = stall_from + STALL_LENGTH;
      round = number;
      $display("cycle %0d: round %0d, sink stalled from cycle %0d to %0d", cycle, number, stall_from, stall_to);
    end
    wait_stream();
    wait_rounds(ROUNDS);
    if (beat0_cycles.size() != ROUNDS * ROUND_BINS) begin
      fail($sformatf("%0d whole range bins accepted, expected %0d", beat0_cycles.size(), ROUNDS * ROUND_BINS));
    end else begin
      $display("round 0: range bin 8 accepted at offset %0d, %0d words", beat0_cycles[ROUND_BINS - 1] -
               beat0_cycles[0], round_words[0].size());
      for (int number = 1; number < ROUNDS; number++) begin
        compare_round(number);
      end
    end
  endtask

  // Counters and the range index past their widths
  task automatic test_counters();
    start_block(first_table_set);
    run_stream();
  endtask

  // Stop a run that hangs
  initial begin
    longint limit;
    limit = 200000;
    #1;
    if (test_name == "counters") begin
      limit = 300000;
    end
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  // Run
  initial begin
    cycle = 0;
    checking = 1'b0;
    error_count = 0;
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    cube_tdata = '0;
    cube_tvalid = 1'b0;
    cube_tlast = 1'b0;
    cube_tuser = '0;
    pc_tready = 1'b0;
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b1;
    clk_since_reset = 0;
    csr_since_reset = 0;
    csr_edges_in_clk_reset = 0;
    held_valid = 1'b0;
    sink_mode = SINK_ALWAYS;
    sink_ready_percent = 100;
    csr_ready_percent = 70;
    gap_percent = 0;
    gap_longest = 1;
    long_gap_per_mille = 0;
    garbage_when_idle = 1'b0;
    required_left = 0;
    words_seen = 0;
    last_word_cycle = 0;
    optional_seen = 0;
    section = 0;
    status_index = 0;
    marks_reached = 0;
    marks_handled = 0;
    mark_code = 0;
    mark_argument = 0;
    stream_done = 1'b0;
    presented_segment = 0;
    presented_beat = 0;
    tlast_cycle = 0;
    after_aligned = 1'b0;
    csr_epoch = 0;
    bridge_accesses = 0;
    control_writes = 0;
    control_enable = 1'b0;
    leading_bins = 0;
    beats_accepted = 0;
    round = -1;
    clear_shadow();

    // Read the run options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state_low = 32'h9E37_79B9 ^ seed;
    random_state_high = 32'h7F4A_7C15 + seed * 32'h0101_0101;
    repeat (8) void'(random_next());
    $display("run %s, seed %0d", test_name, seed);
    load_cases();
    load_section(0);

    // Power up with the resets high and the synchronizers bypassed, then drop the resets and leave
    // scan mode before the first clock edge. A register that starts from a random value is reset only
    // by a falling edge on its reset net, and a net that starts low never falls.
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    rst_csr_n = 1'b0;
    #(DRIVE_DELAY);
    scan_mode = 1'b0;

    // Reset both domains together, and judge the ports once the reset has acted
    repeat (2) csr_step();
    checking = 1'b1;
    repeat (2) csr_step();
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    repeat (4) @(posedge clk_csr);
    $display("cycle %0d: resets released, clk period %0.3f ns", cycle, period_ns);

    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "registers": test_registers();
      "framing": test_framing();
      "reset_clk": test_reset_clk();
      "reset_clk_idle": test_reset_clk_idle();
      "reset_csr": test_reset_csr();
      "reset_both": test_reset_both();
      "lanes": test_lanes();
      "counters": test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
