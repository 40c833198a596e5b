// ============================================================================
// rfd_tb.sv
// Self-checking top-level testbench of rfd_top
// ============================================================================

`timescale 1ns/1ps

module rfd_tb;

  import rfd_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Design ports
  // ----------------------------------------------------------------------------
  logic         core_clk;
  logic         fabric_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         reg_rst_n;
  logic         cmp_valid;
  logic         cmp_ready;
  logic [127:0] cmp_data;
  logic [6:0]   cmp_tile;
  logic         cmp_header;
  logic         cmp_chroma;
  logic         cmp_last;
  logic [7:0]   cmp_space;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [6:0]   pix_tile;
  logic [1:0]   pix_lane;
  logic         pix_chroma;
  logic         pix_last;
  logic [511:0] disp_in_data;
  logic [31:0]  disp_in_side;
  logic [511:0] disp_out_data;
  logic [31:0]  disp_out_side;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rfd_top dut (.*);

  // ----------------------------------------------------------------------------
  // Port checkers
  // ----------------------------------------------------------------------------
  logic   armed;
  int     display_failures;
  longint display_checked;
  int     port_failures;

  rfd_tb_display_check display_check (
    .fabric_clk    (fabric_clk),
    .enable        (1'b1),
    .disp_in_data  (disp_in_data),
    .disp_in_side  (disp_in_side),
    .disp_out_data (disp_out_data),
    .disp_out_side (disp_out_side),
    .failures      (display_failures),
    .checked       (display_checked)
  );

  rfd_tb_port_check port_check (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .reg_rst_n    (reg_rst_n),
    .armed        (armed),
    .cmp_ready    (cmp_ready),
    .cmp_space    (cmp_space),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_tile     (pix_tile),
    .pix_lane     (pix_lane),
    .pix_chroma   (pix_chroma),
    .pix_last     (pix_last),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .failures     (port_failures)
  );

  // ----------------------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------------------
  localparam int FAILURE_LIMIT = 20;
  localparam int HANG_CYCLES   = 20000;

  string  test_name     = "workload";
  string  case_root     = "tests/cases";
  int     seed          = 1;
  real    core_period   = 0.943;
  real    fabric_period = 1.000;
  real    reg_period    = 5.000;
  real    fabric_phase  = 0.137;
  real    reg_phase     = 0.611;
  real    time_limit_ns = 400000.0;
  int     failures      = 0;
  string  names_content[$] = '{"flat_chroma", "edge_chroma", "outlier"};
  bit     finishing     = 0;
  longint core_cycle    = 0;
  longint fabric_cycle  = 0;
  longint progress_cycle = 0;

  function automatic int total_failures();
    return failures + display_failures + port_failures;
  endfunction

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void section(input string name);
    $display("section %s at %0.0f ns, core cycle %0d", name, $realtime, core_cycle);
  endfunction

  function automatic void note(input string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'($urandom_range(100000, 0)) / 100000.0;
  endfunction

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------
  localparam int STREAM_WORDS = 65536;
  localparam int EXPECT_WORDS = 65536;
  localparam int CASES_MAX    = 32;
  localparam int RECORDS_MAX  = 1024;

  logic [139:0] stream_memory [STREAM_WORDS];
  logic [139:0] expect_memory [EXPECT_WORDS];
  logic [31:0]  meta_memory   [8];
  int           stream_fill = 0;
  int           expect_fill = 0;

  string case_name          [CASES_MAX];
  int    case_stream_base   [CASES_MAX];
  int    case_stream_count  [CASES_MAX];
  int    case_expect_base   [CASES_MAX];
  int    case_tiles         [CASES_MAX];
  int    case_length_errors [CASES_MAX];
  int    case_protocol_errors [CASES_MAX];
  int    case_count = 0;

  // Tile records: tiles of a case in canonical order, or built by the bench
  int    record_case         [RECORDS_MAX];
  int    record_slot         [RECORDS_MAX];
  int    record_header       [RECORDS_MAX];
  int    record_first        [RECORDS_MAX][2];
  int    record_beats        [RECORDS_MAX][2];
  int    record_expect       [RECORDS_MAX];
  bit    record_check        [RECORDS_MAX];
  int    record_latest_entry [RECORDS_MAX];
  int    record_count = 0;

  function automatic int load_case(input string name);
    string folder;
    int    id;
    int    count;
    int    expected;

    id     = case_count;
    folder = {case_root, "/", name};
    for (int i = 0; i < 8; i++)
      meta_memory[i] = '0;
    $readmemh({folder, "/meta.memh"}, meta_memory);
    if (meta_memory[0] == 0 || meta_memory[6] != 0) begin
      fail($sformatf("case %s: meta.memh missing or unreadable", name));
      return -1;
    end
    if (stream_fill + meta_memory[0] + 2 > STREAM_WORDS || expect_fill + 240 * meta_memory[1] + 2 > EXPECT_WORDS) begin
      fail($sformatf("case %s does not fit the bench memories", name));
      return -1;
    end
    $readmemh({folder, "/stream.memh"}, stream_memory, stream_fill);
    $readmemh({folder, "/expect.memh"}, expect_memory, expect_fill);

    count = 0;
    while (stream_memory[stream_fill + count] != 0)
      count++;
    if (count != int'(meta_memory[0]))
      fail($sformatf("case %s: stream.memh holds %0d beats, meta.memh says %0d", name, count, meta_memory[0]));
    case_name[id]          = name;
    case_stream_base[id]   = stream_fill;
    case_stream_count[id]  = count;
    stream_fill            = stream_fill + count + 1;

    count = 0;
    while (expect_memory[expect_fill + count] != 0)
      count++;
    expected = 240 * int'(meta_memory[1]);
    if (count != expected)
      fail($sformatf("case %s: expect.memh holds %0d beats, meta.memh gives %0d tiles", name, count, meta_memory[1]));
    for (int i = 0; i < count; i++) begin
      logic [139:0] word;
      int           position;
      bit           chroma;
      bit           last;

      word     = expect_memory[expect_fill + i];
      position = i % 240;
      chroma   = position >= 160;
      last     = position == 159 || position == 239;
      if (word[139:136] != {1'b0, chroma, last, 1'b1} || word[135:128] != expect_memory[expect_fill + i - position][135:128])
        fail($sformatf("case %s: expect.memh word %0d has flags %b, tile %0d", name, i, word[139:136], word[135:128]));
    end
    case_expect_base[id]     = expect_fill;
    case_tiles[id]           = int'(meta_memory[1]);
    case_length_errors[id]   = int'(meta_memory[2]);
    case_protocol_errors[id] = int'(meta_memory[3]);
    expect_fill              = expect_fill + count + 1;
    case_count               = case_count + 1;
    $display("case %-14s %6d beats %4d tiles  ERR_LENGTH %0d  ERR_PROTOCOL %0d  code bits %0d %0d",
             name, case_stream_count[id], case_tiles[id], case_length_errors[id], case_protocol_errors[id],
             meta_memory[4], meta_memory[5]);
    return id;
  endfunction

  // Splits a canonical case into tile records. Returns the first record, or -1.
  function automatic int parse_case(input int id);
    int first;
    int index;
    int tile;

    if (id < 0)
      return -1;
    first = record_count;
    index = case_stream_base[id];
    tile  = 0;
    while (index < case_stream_base[id] + case_stream_count[id]) begin
      logic [139:0] word;
      int           record;

      word = stream_memory[index];
      if (word[139] != 1'b1 || record_count >= RECORDS_MAX) begin
        record_count = first;
        return -1;
      end
      record                     = record_count;
      record_case[record]        = id;
      record_slot[record]        = int'(word[134:128]);
      record_header[record]      = index;
      record_expect[record]      = case_expect_base[id] + 240 * tile;
      record_check[record]       = 1'b1;
      record_latest_entry[record] = -1;
      index++;
      for (int kind = 0; kind < 2; kind++) begin
        record_first[record][kind] = index;
        record_beats[record][kind] = 0;
        forever begin
          word = stream_memory[index];
          if (word[139] || word[138] != kind[0] || int'(word[134:128]) != record_slot[record] || word[136] != 1'b1) begin
            record_count = first;
            return -1;
          end
          index++;
          record_beats[record][kind]++;
          if (word[137])
            break;
        end
      end
      if (tile >= case_tiles[id] || int'(expect_memory[record_expect[record]][134:128]) != record_slot[record]) begin
        fail($sformatf("case %s: tile %0d of slot %0d does not match expect.memh", case_name[id], tile, record_slot[record]));
        record_count = first;
        return -1;
      end
      record_count++;
      tile++;
    end
    if (tile != case_tiles[id]) begin
      fail($sformatf("case %s: %0d tiles in stream.memh, %0d in meta.memh", case_name[id], tile, case_tiles[id]));
      record_count = first;
      return -1;
    end
    return first;
  endfunction

  function automatic int load_records(input string name, output int count);
    int id;
    int first;

    id    = load_case(name);
    first = parse_case(id);
    count = first < 0 ? 0 : case_tiles[id];
    if (first < 0)
      fail($sformatf("case %s is not in canonical tile order", name));
    return first;
  endfunction

  // A copy of a tile whose header states luma_beats and whose luma substream
  // ends on its first beat. No expected pixels exist for it.
  function automatic int truncated_record(input int source, input int luma_beats);
    int           record;
    logic [139:0] word;

    record = record_count;
    record_count++;
    record_case[record]         = record_case[source];
    record_slot[record]         = record_slot[source];
    record_expect[record]       = record_expect[source];
    record_check[record]        = 1'b0;
    record_latest_entry[record] = -1;
    word                        = stream_memory[record_header[source]];
    word[8:0]                   = 9'(luma_beats);
    record_header[record]       = stream_fill;
    stream_memory[stream_fill]  = word;
    stream_fill++;
    word                        = stream_memory[record_first[source][0]];
    word[137]                   = 1'b1;
    record_first[record][0]     = stream_fill;
    record_beats[record][0]     = 1;
    stream_memory[stream_fill]  = word;
    stream_fill++;
    record_first[record][1]     = stream_fill;
    record_beats[record][1]     = record_beats[source][1];
    for (int i = 0; i < record_beats[source][1]; i++) begin
      stream_memory[stream_fill] = stream_memory[record_first[source][1] + i];
      stream_fill++;
    end
    return record;
  endfunction

  // A copy of a tile whose substreams carry extra beats of noise after the
  // last code, with header lengths that include them. The codes end early,
  // so the samples equal those of the source tile.
  function automatic int padded_record(input int source, input int luma_extra, input int chroma_extra);
    int           record;
    int           extra[2];
    logic [139:0] word;

    record = record_count;
    record_count++;
    extra                       = '{luma_extra, chroma_extra};
    record_case[record]         = record_case[source];
    record_slot[record]         = record_slot[source];
    record_expect[record]       = record_expect[source];
    record_check[record]        = 1'b1;
    record_latest_entry[record] = -1;
    word                        = stream_memory[record_header[source]];
    word[8:0]                   = 9'(record_beats[source][0] + luma_extra);
    word[16:9]                  = 8'(record_beats[source][1] + chroma_extra);
    record_header[record]       = stream_fill;
    stream_memory[stream_fill]  = word;
    stream_fill++;
    for (int kind = 0; kind < 2; kind++) begin
      record_first[record][kind] = stream_fill;
      record_beats[record][kind] = record_beats[source][kind] + extra[kind];
      for (int i = 0; i < record_beats[record][kind]; i++) begin
        if (i < record_beats[source][kind])
          word = stream_memory[record_first[source][kind] + i];
        else
          word[127:0] = {$urandom, $urandom, $urandom, $urandom};
        word[137] = i == record_beats[record][kind] - 1;
        stream_memory[stream_fill] = word;
        stream_fill++;
      end
    end
    return record;
  endfunction

  // One payload beat for a slot, used for stray beats
  function automatic int stray_word(input int slot, input bit chroma);
    int index;

    index = stream_fill;
    stream_memory[index] = {1'b0, chroma, 1'b1, 1'b1, 8'(slot), {$urandom, $urandom, $urandom, $urandom}};
    stream_fill++;
    return index;
  endfunction

  // A flat tile has zero seeds and all-zero payload. Every residual is zero,
  // so its luma reads 512 and its chroma 0 however short its substreams are.
  int flat_expect_base = -1;

  function automatic int flat_expect();
    if (flat_expect_base >= 0)
      return flat_expect_base;
    flat_expect_base = expect_fill;
    for (int i = 0; i < TILE_OUT_BEATS; i++) begin
      logic [139:0] word;
      bit           chroma;

      chroma = i >= LUMA_OUT_BEATS;
      word   = '0;
      word[139:136] = {1'b0, chroma, i == LUMA_OUT_BEATS - 1 || i == TILE_OUT_BEATS - 1, 1'b1};
      if (!chroma)
        for (int b = 0; b < 128; b++)
          word[b] = (128 * (i % 5) + b) % 10 == 9;
      expect_memory[expect_fill] = word;
      expect_fill++;
    end
    expect_memory[expect_fill] = '0;
    expect_fill++;
    return flat_expect_base;
  endfunction

  // Header lengths and beats sent are given for each substream. Beats past
  // a length are dropped, a zero length leaves a substream with no words.
  function automatic int flat_record(input int slot, input int luma_length, input int chroma_length,
                                     input int luma_sent, input int chroma_sent);
    int record;
    int sent[2];

    record = record_count;
    record_count++;
    sent                        = '{luma_sent, chroma_sent};
    record_case[record]         = -1;
    record_slot[record]         = slot;
    record_expect[record]       = flat_expect();
    record_check[record]        = 1'b1;
    record_latest_entry[record] = -1;
    record_header[record]       = stream_fill;
    stream_memory[stream_fill]  = {4'b1001, 8'(slot), 64'd0, 1'b0, 46'd0, 8'(chroma_length), 9'(luma_length)};
    stream_fill++;
    for (int kind = 0; kind < 2; kind++) begin
      record_first[record][kind] = stream_fill;
      record_beats[record][kind] = sent[kind];
      for (int i = 0; i < sent[kind]; i++) begin
        stream_memory[stream_fill] = {1'b0, kind[0], i == sent[kind] - 1, 1'b1, 8'(slot), 128'd0};
        stream_fill++;
      end
    end
    return record;
  endfunction

  // ----------------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------------
  localparam int ENTRIES_MAX = 8192;
  localparam int ENTRY_OPEN  = 0;
  localparam int ENTRY_DONE  = 1;
  localparam int ENTRY_LOST  = 2;

  int     entry_expect   [ENTRIES_MAX];
  bit     entry_check    [ENTRIES_MAX];
  int     entry_slot     [ENTRIES_MAX];
  int     entry_record   [ENTRIES_MAX];
  int     entry_old_lane [ENTRIES_MAX];
  int     entry_new_lane [ENTRIES_MAX];
  int     entry_beats    [ENTRIES_MAX][2];
  int     entry_state    [ENTRIES_MAX];
  bit     entry_measured [ENTRIES_MAX];
  int     entry_count    = 0;
  int     entry_first_open = 0;

  int     lane_queue [FIFOS][$];
  int     ambiguous_queue[$];
  int     outstanding      = 0;
  int     tiles_done       = 0;
  int     tiles_lost       = 0;
  int     luma_done_count [LANES];
  longint output_beats     = 0;
  bit     measuring        = 0;
  longint lane_end_cycles [LANES][$];

  function automatic string kind_name(input int kind);
    return kind == 1 ? "chroma" : "luma";
  endfunction

  function automatic string describe_mismatch(input logic [127:0] expected, input logic [127:0] seen,
                                              input int kind, input int beat);
    int bit_index;
    int offset;

    bit_index = 0;
    for (int i = 127; i >= 0; i--)
      if (expected[i] != seen[i])
        bit_index = i;
    if (kind == 0) begin
      offset = (beat % 5) * 128 + bit_index;
      return $sformatf("row %0d, first difference in sample %0d (bit %0d of the beat)", beat / 5, offset / 10, bit_index);
    end
    offset = (beat % 10) * 128 + bit_index;
    return $sformatf("block %0d, first difference in %s of position %0d (bit %0d of the beat)",
                     beat / 10, (offset % 20) >= 10 ? "Cr" : "Cb", offset / 20, bit_index);
  endfunction

  function automatic int lowest_lane(input int mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        return lane;
    return 0;
  endfunction

  function automatic int lane_after(input int lane, input int mask);
    for (int step = 1; step <= LANES; step++)
      if (mask[(lane + step) % LANES])
        return (lane + step) % LANES;
    return lane;
  endfunction

  function automatic void finish_entry(input int entry, input int lane);
    entry_state[entry] = ENTRY_DONE;
    outstanding        = outstanding - 1;
    tiles_done         = tiles_done + 1;
    if (entry_measured[entry])
      lane_end_cycles[lane].push_back(core_cycle);
  endfunction

  function automatic int resolve_ambiguous(input int lane);
    int entry;
    int slot;

    if (ambiguous_queue.size() == 0)
      return -1;
    entry = ambiguous_queue[0];
    if (entry_slot[entry] != int'(pix_tile) || (lane != entry_old_lane[entry] && lane != entry_new_lane[entry]))
      return -1;
    void'(ambiguous_queue.pop_front());
    lane_queue[2 * lane].push_back(entry);
    lane_queue[2 * lane + 1].push_back(entry);
    slot = entry_slot[entry];
    if (lane == entry_new_lane[entry]) begin
      active_mask    = pending_mask;
      change_pending = 1'b0;
      next_lane      = lane_after(lane, active_mask);
      for (int kind = 0; kind < 2; kind++) begin
        int old_fifo;

        old_fifo = 2 * entry_old_lane[entry] + kind;
        if (fifo_order[old_fifo].size() > 0 && fifo_order[old_fifo][0] == slot) begin
          void'(fifo_order[old_fifo].pop_front());
          fifo_order[2 * lane + kind].push_front(slot);
        end
      end
      if (slot_entry[slot] == entry)
        slot_lane[slot] = lane;
      race_new_count++;
      note($sformatf("header of tile %0d met the lane-enable change: decoded on lane %0d, the new enable set", slot, lane));
    end else begin
      next_lane = lane_after(lane, active_mask);
      race_old_count++;
      note($sformatf("header of tile %0d met the lane-enable change: decoded on lane %0d, the old enable set", slot, lane));
    end
    return entry;
  endfunction

  function automatic void check_output_beat();
    int           lane;
    int           kind;
    int           entry;
    int           beat;
    int           limit;
    logic [139:0] word;
    bit           expected_last;

    lane           = int'(pix_lane);
    kind           = pix_chroma ? 1 : 0;
    output_beats   = output_beats + 1;
    progress_cycle = core_cycle;
    entry          = -1;
    if (lane_queue[2 * lane + kind].size() > 0)
      entry = lane_queue[2 * lane + kind][0];
    else
      entry = resolve_ambiguous(lane);
    if (entry < 0) begin
      string heads;

      heads = "";
      for (int other = 0; other < LANES; other++)
        heads = {heads, $sformatf(" lane %0d expects %0d/%0d beats", other,
                                  lane_queue[2 * other].size(), lane_queue[2 * other + 1].size())};
      fail($sformatf("unexpected %s beat of tile %0d on lane %0d (last %b), no tile is expected there;%s",
                     kind_name(kind), pix_tile, lane, pix_last, heads));
      return;
    end
    beat = entry_beats[entry][kind];
    if (entry_slot[entry] != int'(pix_tile)) begin
      fail($sformatf("%s beat of tile %0d on lane %0d, expected beat %0d of tile %0d there",
                     kind_name(kind), pix_tile, lane, beat, entry_slot[entry]));
      return;
    end
    limit         = kind == 1 ? CHROMA_OUT_BEATS : LUMA_OUT_BEATS;
    expected_last = beat == limit - 1;
    if (pix_last != expected_last)
      fail($sformatf("tile %0d lane %0d %s beat %0d: pix_last %b, expected %b",
                     pix_tile, lane, kind_name(kind), beat, pix_last, expected_last));
    if (entry_check[entry]) begin
      word = expect_memory[entry_expect[entry] + (kind == 1 ? LUMA_OUT_BEATS : 0) + beat];
      if (word[127:0] !== pix_data)
        fail($sformatf("tile %0d lane %0d %s beat %0d: expected %h, seen %h, %s",
                       pix_tile, lane, kind_name(kind), beat, word[127:0], pix_data,
                       describe_mismatch(word[127:0], pix_data, kind, beat)));
    end
    entry_beats[entry][kind] = beat + 1;
    if (beat + 1 == limit) begin
      void'(lane_queue[2 * lane + kind].pop_front());
      if (kind == 0)
        luma_done_count[lane]++;
      if (entry_beats[entry][1 - kind] == (kind == 1 ? LUMA_OUT_BEATS : CHROMA_OUT_BEATS))
        finish_entry(entry, lane);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Intake prediction
  // ----------------------------------------------------------------------------
  // The bench applies the rules of the interface to every accepted beat, to
  // know the lane of each tile, which beats are dropped and the error counts.
  bit  slot_open     [SLOTS][2];
  int  slot_entry    [SLOTS];
  int  slot_lane     [SLOTS];
  int  slot_length   [SLOTS][2];
  int  slot_received [SLOTS][2];
  int  fifo_order    [FIFOS][$];
  int  active_mask       = 15;
  int  next_lane         = 0;
  bit  change_pending    = 0;
  int  pending_mask      = 15;
  int  lane_enable_value = 15;
  int  predicted_length_errors   = 0;
  int  predicted_protocol_errors = 0;
  int  case_expect_next      [CASES_MAX];
  int  case_expect_limit     [CASES_MAX];
  int  case_headers          [CASES_MAX];
  int  case_predicted_length [CASES_MAX];
  int  case_predicted_protocol [CASES_MAX];
  int  headers_accepted = 0;
  int  headers_dropped  = 0;
  int  race_old_count = 0;
  int  race_new_count = 0;

  function automatic void model_path_reset(input bit core);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_open[slot][0] = 1'b0;
      slot_open[slot][1] = 1'b0;
    end
    for (int fifo = 0; fifo < FIFOS; fifo++)
      fifo_order[fifo].delete();
    if (core) begin
      if (change_pending)
        note("core reset with a lane-enable change pending");
      active_mask               = 15;
      change_pending            = 1'b0;
      lane_enable_value         = 15;
      predicted_length_errors   = 0;
      predicted_protocol_errors = 0;
    end else begin
      if (change_pending)
        fail("bench: a fabric reset with a lane-enable change pending has no defined outcome");
    end
    next_lane = lowest_lane(active_mask);
  endfunction

  function automatic int new_entry(input int slot, input int expect_base, input bit check, input int record);
    int entry;

    if (entry_count >= ENTRIES_MAX) begin
      fail("bench: scoreboard entries exhausted");
      return -1;
    end
    entry                  = entry_count;
    entry_count++;
    entry_expect[entry]    = expect_base;
    entry_check[entry]     = check;
    entry_slot[entry]      = slot;
    entry_record[entry]    = record;
    entry_old_lane[entry]  = -1;
    entry_new_lane[entry]  = -1;
    entry_beats[entry][0]  = 0;
    entry_beats[entry][1]  = 0;
    entry_state[entry]     = ENTRY_OPEN;
    entry_measured[entry]  = measuring;
    if (record >= 0)
      record_latest_entry[record] = entry;
    return entry;
  endfunction

  function automatic int model_header(input int slot, input logic [63:0] word, input int expect_base,
                                      input bit check, input int record, input int id);
    int entry;
    int lane;
    int base;

    if (slot_open[slot][0] || slot_open[slot][1]) begin
      predicted_protocol_errors++;
      headers_dropped++;
      if (id >= 0)
        case_predicted_protocol[id]++;
      return -1;
    end
    base = expect_base;
    if (base < 0) begin
      if (id < 0 || case_expect_next[id] >= case_expect_limit[id]) begin
        fail($sformatf("header of slot %0d accepted beyond the tiles that the case expects", slot));
        return -1;
      end
      base                 = case_expect_next[id];
      case_expect_next[id] = case_expect_next[id] + 240;
      case_headers[id]++;
      if (int'(expect_memory[base][134:128]) != slot)
        fail($sformatf("bench: accepted header of slot %0d, expect.memh holds slot %0d next", slot, expect_memory[base][134:128]));
    end
    entry = new_entry(slot, base, check, record);
    if (entry < 0)
      return -1;
    headers_accepted++;
    if (change_pending && outstanding == 0 && next_lane != lowest_lane(pending_mask)) begin
      entry_old_lane[entry] = next_lane;
      entry_new_lane[entry] = lowest_lane(pending_mask);
      lane                  = next_lane;
      ambiguous_queue.push_back(entry);
    end else begin
      if (change_pending && outstanding == 0)
        fail("bench: a header met a lane-enable change whose lanes the bench cannot tell apart");
      lane              = next_lane;
      next_lane         = lane_after(lane, active_mask);
      lane_queue[2 * lane].push_back(entry);
      lane_queue[2 * lane + 1].push_back(entry);
    end
    outstanding            = outstanding + 1;
    slot_entry[slot]       = entry;
    slot_lane[slot]        = lane;
    slot_open[slot][0]     = 1'b1;
    slot_open[slot][1]     = 1'b1;
    slot_length[slot][0]   = int'(word[8:0]);
    slot_length[slot][1]   = int'(word[16:9]);
    slot_received[slot][0] = 0;
    slot_received[slot][1] = 0;
    fifo_order[2 * lane].push_back(slot);
    fifo_order[2 * lane + 1].push_back(slot);
    return entry;
  endfunction

  function automatic void model_payload(input int slot, input int kind, input bit last, input int id);
    int fifo;

    if (!slot_open[slot][kind]) begin
      predicted_protocol_errors++;
      if (id >= 0)
        case_predicted_protocol[id]++;
      return;
    end
    fifo = 2 * slot_lane[slot] + kind;
    if (fifo_order[fifo].size() == 0 || fifo_order[fifo][0] != slot) begin
      predicted_protocol_errors++;
      if (id >= 0)
        case_predicted_protocol[id]++;
      return;
    end
    slot_received[slot][kind]++;
    if (last) begin
      if (slot_received[slot][kind] != slot_length[slot][kind]) begin
        predicted_length_errors++;
        if (id >= 0)
          case_predicted_length[id]++;
      end
      slot_open[slot][kind] = 1'b0;
      void'(fifo_order[fifo].pop_front());
    end
  endfunction

  function automatic void begin_segment(input int id);
    case_expect_next[id]        = case_expect_base[id];
    case_expect_limit[id]       = case_expect_base[id] + 240 * case_tiles[id];
    case_headers[id]            = 0;
    case_predicted_length[id]   = 0;
    case_predicted_protocol[id] = 0;
  endfunction

  // ----------------------------------------------------------------------------
  // Fabric model
  // ----------------------------------------------------------------------------
  // Mode 1 sends tile records and follows cmp_space. A payload beat for FIFO
  // i is presented after edge e only if cmp_space[i] was high at edge
  // e + 1 - space_lag, so space_lag 3 is a fabric that registers the flag and
  // then its valid. With room_rule set, a high flag instead allows beats
  // up to nine more than were accepted for the FIFO before its edge (4.6).
  // Mode 2 sends a list of beats in its order and ignores cmp_space.
  localparam int SENDS_MAX  = 256;
  localparam int MODE_IDLE  = 0;
  localparam int MODE_TILES = 1;
  localparam int MODE_BEATS = 2;

  int   fabric_mode      = MODE_IDLE;
  int   space_lag        = 0;
  bit   luma_first       = 0;
  int   idle_percent     = 0;
  int   header_lookahead = 16;
  bit   header_hold      = 0;
  int   hold_chroma_lane = -1;
  int   hold_chroma_tail = 0;
  bit   hold_luma        = 0;
  bit   room_rule        = 0;
  bit   requeue_enabled  = 1;

  int   tile_work[$];
  int   send_record [SENDS_MAX];
  int   send_sent   [SENDS_MAX][2];
  bit   send_active [SENDS_MAX];
  int   send_next    = 0;
  int   sends_active = 0;
  int   fifo_sends [FIFOS][$];
  bit   slot_busy  [SLOTS];

  int   item_index[$];
  int   item_expect[$];
  bit   item_check[$];
  int   item_record[$];
  int   item_case[$];

  bit           present_valid  = 0;
  bit           present_header = 0;
  int           present_send   = 0;
  int           present_fifo   = 0;
  logic [139:0] present_word   = '0;
  logic [7:0]   space_history [3];
  logic [7:0]   space_low_seen = '0;
  longint       fabric_busy_cycles    = 0;
  longint       fabric_refused_cycles = 0;
  longint       fabric_empty_cycles   = 0;
  int           pending_requeue[$];
  longint       input_beats = 0;

  // Under the cmp_space rule no beat waits at cmp_ready for a full FIFO
  // (4.6). cmp_ready may still fall for a few cycles at any time, so only a
  // long wait fails. The count starts once both path resets have been
  // released for a while.
  localparam int READY_WAIT_LIMIT  = 32;
  localparam int RESET_SETTLE      = 32;
  int           ready_wait       = 0;
  int           ready_wait_worst = 0;
  int           path_up_cycles   = 0;

  // Room rule
  localparam int SPACE_ROOM_BEATS = 9;
  int           fifo_accepted          [FIFOS];
  int           fifo_accepted_previous [FIFOS];
  int           room_allowance         [FIFOS];

  function automatic void append_item(input int index, input int expect_base, input bit check,
                                      input int record, input int id);
    item_index.push_back(index);
    item_expect.push_back(expect_base);
    item_check.push_back(check);
    item_record.push_back(record);
    item_case.push_back(id);
  endfunction

  function automatic void append_record_items(input int record);
    append_item(record_header[record], record_expect[record], record_check[record], record, -1);
    for (int kind = 0; kind < 2; kind++)
      for (int i = 0; i < record_beats[record][kind]; i++)
        append_item(record_first[record][kind] + i, -1, 1'b1, record, -1);
  endfunction

  function automatic void append_case_items(input int id);
    begin_segment(id);
    for (int i = 0; i < case_stream_count[id]; i++)
      append_item(case_stream_base[id] + i, -1, 1'b1, -1, id);
  endfunction

  function automatic void append_word_item(input int index);
    append_item(index, -1, 1'b1, -1, -1);
  endfunction

  // Drops the beats still to be sent, all but one already presented
  function automatic void abandon_items();
    int keep;

    keep = present_valid ? 1 : 0;
    while (item_index.size() > keep) begin
      void'(item_index.pop_back());
      void'(item_expect.pop_back());
      void'(item_check.pop_back());
      void'(item_record.pop_back());
      void'(item_case.pop_back());
    end
  endfunction

  function automatic bit fabric_idle();
    if (present_valid)
      return 1'b0;
    if (fabric_mode == MODE_TILES)
      return tile_work.size() == 0 && sends_active == 0;
    if (fabric_mode == MODE_BEATS)
      return item_index.size() == 0;
    return 1'b1;
  endfunction

  function automatic void fabric_model_reset();
    present_valid = 1'b0;
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      fifo_sends[fifo].delete();
      room_allowance[fifo] = fifo_accepted[fifo];
    end
    for (int send = 0; send < SENDS_MAX; send++)
      send_active[send] = 1'b0;
    sends_active = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      slot_busy[slot] = 1'b0;
    if (fabric_mode == MODE_BEATS) begin
      for (int i = 0; i < item_index.size(); i++)
        if (stream_memory[item_index[i]][139]) begin
          if (item_record[i] < 0)
            fail("bench: a fabric reset hit a case sent in file order");
          else
            pending_requeue.push_back(item_record[i]);
        end
      item_index.delete();
      item_expect.delete();
      item_check.delete();
      item_record.delete();
      item_case.delete();
    end
  endfunction

  function automatic void flush_and_requeue();
    int list[$];
    int front;

    for (int entry = entry_first_open; entry < entry_count; entry++)
      if (entry_state[entry] == ENTRY_OPEN) begin
        entry_state[entry] = ENTRY_LOST;
        tiles_lost++;
        if (entry_record[entry] >= 0)
          list.push_back(entry_record[entry]);
      end
    entry_first_open = entry_count;
    foreach (pending_requeue[i])
      list.push_back(pending_requeue[i]);
    pending_requeue.delete();
    for (int fifo = 0; fifo < FIFOS; fifo++)
      lane_queue[fifo].delete();
    ambiguous_queue.delete();
    outstanding = 0;
    if (!requeue_enabled)
      return;
    if (fabric_mode == MODE_TILES) begin
      // A presented header stays until taken, and its acceptance takes the
      // first tile of the list, so the tiles sent again go behind it.
      front = present_valid && present_header ? 1 : 0;
      for (int i = list.size() - 1; i >= 0; i--)
        tile_work.insert(front, list[i]);
    end else begin
      foreach (list[i])
        append_record_items(list[i]);
    end
  endfunction

  function automatic bit space_allowed(input int fifo);
    int lag;

    if (room_rule)
      return fifo_accepted[fifo] < room_allowance[fifo];
    lag = space_lag == 0 ? $urandom_range(3, 1) : space_lag;
    return space_history[lag - 1][fifo];
  endfunction

  function automatic void accept_presented();
    bit           lost;
    logic [139:0] word;
    int           slot;
    int           kind;
    int           entry;

    lost           = !core_rst_n || !fabric_rst_n;
    word           = present_word;
    slot           = int'(word[134:128]);
    kind           = word[138] ? 1 : 0;
    input_beats    = input_beats + 1;
    progress_cycle = core_cycle;

    if (fabric_mode == MODE_TILES) begin
      if (present_header) begin
        int record;
        int send;
        int lane;

        record = tile_work.pop_front();
        entry  = -1;
        lane   = next_lane;
        if (record_slot[record] != slot)
          fail($sformatf("bench: header of slot %0d taken while the first tile to send is for slot %0d", slot, record_slot[record]));
        if (lost) begin
          pending_requeue.push_back(record);
        end else begin
          entry = model_header(slot, word[63:0], record_expect[record], record_check[record], record, -1);
          if (entry < 0)
            fail($sformatf("bench: header of slot %0d was sent while the slot was open", slot));
          else
            lane = slot_lane[slot];
        end
        send = send_next;
        while (send_active[send])
          send = (send + 1) % SENDS_MAX;
        send_next               = (send + 1) % SENDS_MAX;
        send_record[send]       = record;
        send_sent[send][0]      = 0;
        send_sent[send][1]      = 0;
        send_active[send]       = 1'b1;
        sends_active            = sends_active + 1;
        slot_busy[slot]         = 1'b1;
        fifo_sends[2 * lane].push_back(send);
        fifo_sends[2 * lane + 1].push_back(send);
      end else begin
        int send;
        int record;

        if (!lost)
          model_payload(slot, kind, word[137], -1);
        fifo_accepted[present_fifo]++;
        send   = present_send;
        record = send_record[send];
        send_sent[send][kind]++;
        if (send_sent[send][kind] == record_beats[record][kind]) begin
          void'(fifo_sends[present_fifo].pop_front());
          if (send_sent[send][1 - kind] == record_beats[record][1 - kind]) begin
            send_active[send] = 1'b0;
            sends_active      = sends_active - 1;
            slot_busy[slot]   = 1'b0;
          end
        end
      end
    end else if (fabric_mode == MODE_BEATS) begin
      int expect_base;
      bit check;
      int record;
      int id;

      void'(item_index.pop_front());
      expect_base = item_expect.pop_front();
      check       = item_check.pop_front();
      record      = item_record.pop_front();
      id          = item_case.pop_front();
      if (word[139]) begin
        if (lost) begin
          if (record >= 0)
            pending_requeue.push_back(record);
          else
            fail("bench: a reset hit a case sent in file order");
        end else begin
          void'(model_header(slot, word[63:0], expect_base, check, record, id));
        end
      end else if (!lost) begin
        model_payload(slot, kind, word[137], id);
      end
    end
  endfunction

  function automatic void choose_tile_beat();
    int candidates[$];
    int fifo;
    int send;
    int kind;
    int record;

    if (tile_work.size() > 0 && !header_hold && sends_active < header_lookahead && ambiguous_queue.size() == 0
        && !(change_pending && outstanding < 2)) begin
      record = tile_work[0];
      if (!slot_busy[record_slot[record]] && !slot_open[record_slot[record]][0] && !slot_open[record_slot[record]][1]) begin
        present_valid  = 1'b1;
        present_header = 1'b1;
        present_word   = stream_memory[record_header[record]];
        return;
      end
    end

    for (fifo = 0; fifo < FIFOS; fifo++) begin
      if (fifo_sends[fifo].size() == 0)
        continue;
      if (fifo % 2 == 1 && hold_chroma_lane == fifo / 2)
        continue;
      send = fifo_sends[fifo][0];
      if (fifo % 2 == 1 && record_beats[send_record[send]][1] - send_sent[send][1] <= hold_chroma_tail)
        continue;
      if (fifo % 2 == 0 && hold_luma)
        continue;
      if (!space_allowed(fifo))
        continue;
      candidates.push_back(fifo);
    end
    if (candidates.size() == 0)
      return;
    if (luma_first) begin
      int luma[$];

      foreach (candidates[i])
        if (candidates[i] % 2 == 0)
          luma.push_back(candidates[i]);
      if (luma.size() > 0)
        candidates = luma;
    end
    fifo           = candidates[$urandom_range(candidates.size() - 1, 0)];
    send           = fifo_sends[fifo][0];
    kind           = fifo % 2;
    record         = send_record[send];
    present_valid  = 1'b1;
    present_header = 1'b0;
    present_send   = send;
    present_fifo   = fifo;
    present_word   = stream_memory[record_first[record][kind] + send_sent[send][kind]];
  endfunction

  function automatic void choose_list_beat();
    logic [139:0] word;

    if (item_index.size() == 0)
      return;
    word = stream_memory[item_index[0]];
    if (word[139] && (header_hold || ambiguous_queue.size() > 0))
      return;
    present_valid  = 1'b1;
    present_header = word[139];
    present_word   = word;
  endfunction

  always @(posedge fabric_clk) begin
    fabric_cycle     = fabric_cycle + 1;
    space_history[2] = space_history[1];
    space_history[1] = space_history[0];
    space_history[0] = cmp_space;
    space_low_seen   = space_low_seen | ~cmp_space;
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      if (cmp_space[fifo])
        room_allowance[fifo] = fifo_accepted_previous[fifo] + SPACE_ROOM_BEATS;
      fifo_accepted_previous[fifo] = fifo_accepted[fifo];
    end
    path_up_cycles   = core_rst_n && fabric_rst_n ? path_up_cycles + 1 : 0;
    if (fabric_mode == MODE_TILES && present_valid && cmp_valid && !cmp_ready && path_up_cycles > RESET_SETTLE) begin
      ready_wait++;
      if (ready_wait > ready_wait_worst)
        ready_wait_worst = ready_wait;
      if (ready_wait == READY_WAIT_LIMIT)
        fail($sformatf("a %s beat for slot %0d waited %0d cycles at cmp_ready though the fabric follows cmp_space %b",
                       present_word[139] ? "header" : kind_name(present_word[138]), present_word[134:128],
                       READY_WAIT_LIMIT, cmp_space));
    end else begin
      ready_wait = 0;
    end
    if (present_valid && cmp_valid && cmp_ready) begin
      accept_presented();
      present_valid = 1'b0;
      fabric_busy_cycles++;
    end else if (present_valid && cmp_valid) begin
      fabric_refused_cycles++;
    end else if (!fabric_idle()) begin
      fabric_empty_cycles++;
    end
    if (fabric_rst_n && !present_valid && !(idle_percent > 0 && $urandom_range(99, 0) < idle_percent)) begin
      if (fabric_mode == MODE_TILES)
        choose_tile_beat();
      else if (fabric_mode == MODE_BEATS)
        choose_list_beat();
    end
    if (!fabric_rst_n)
      present_valid = 1'b0;
    if (present_valid) begin
      cmp_valid  <= 1'b1;
      cmp_header <= present_word[139];
      cmp_chroma <= present_word[138];
      cmp_last   <= present_word[137];
      cmp_tile   <= present_word[134:128];
      cmp_data   <= present_word[127:0];
    end else begin
      cmp_valid  <= 1'b0;
      cmp_header <= 1'($urandom);
      cmp_chroma <= 1'($urandom);
      cmp_last   <= 1'($urandom);
      cmp_tile   <= 7'($urandom);
      cmp_data   <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ----------------------------------------------------------------------------
  // Pixel sink
  // ----------------------------------------------------------------------------
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_STEPS  = 3;
  localparam int READY_PERIOD = 4;

  int ready_mode       = READY_ALWAYS;
  int ready_percent    = 100;
  bit ready_force_low  = 0;
  int ready_burst_left = 0;
  bit ready_burst_high = 1;
  int ready_steps      = 0;
  int ready_low_cycles = 0;
  int ready_period     = 1;
  int ready_phase      = 0;

  // TILES_DONE as the interface gives it (2.2). Each reset input passes
  // three core_clk stages, and the merge and the register file act on it at
  // the edge after the third. Every tile taken at the pixel output is
  // counted, even at an edge where a reset holds the merge, and only a core
  // reset clears the count.
  bit     core_stage   [3];
  bit     fabric_stage [3];
  bit     complete_flag        = 0;
  longint tiles_done_register  = 0;
  int     tiles_at_merge_reset = 0;

  always @(posedge core_clk) begin
    bit value;
    bit merge_held;
    bit count_held;
    int done_before;

    core_cycle  = core_cycle + 1;
    merge_held  = !(core_stage[2] && fabric_stage[2]);
    count_held  = !core_stage[2];
    done_before = tiles_done;
    if (armed && pix_valid && pix_ready)
      check_output_beat();
    if (count_held)
      tiles_done_register = 0;
    else if (complete_flag)
      tiles_done_register = tiles_done_register + 1;
    complete_flag = tiles_done != done_before;
    if (merge_held && complete_flag)
      tiles_at_merge_reset++;
    for (int i = 2; i > 0; i--) begin
      core_stage[i]   = core_stage[i - 1];
      fabric_stage[i] = fabric_stage[i - 1];
    end
    core_stage[0]   = core_rst_n;
    fabric_stage[0] = fabric_rst_n;

    case (ready_mode)
      READY_ALWAYS: value = 1'b1;
      READY_RANDOM: value = $urandom_range(99, 0) < ready_percent;
      READY_STEPS: begin
        value = ready_steps > 0;
        if (value)
          ready_steps = ready_steps - 1;
      end
      READY_PERIOD: begin
        value       = ready_phase >= ready_low_cycles;
        ready_phase = (ready_phase + 1) % ready_period;
      end
      default: begin
        if (ready_burst_left == 0) begin
          ready_burst_high = !ready_burst_high;
          ready_burst_left = ready_burst_high ? $urandom_range(80, 1) : $urandom_range(40, 1);
        end
        ready_burst_left = ready_burst_left - 1;
        value            = ready_burst_high;
      end
    endcase
    if (ready_force_low)
      value = 1'b0;
    pix_ready <= value;

    if (!finishing && total_failures() >= FAILURE_LIMIT) begin
      note("failure limit reached");
      finish_run();
    end
    if (fabric_idle() && outstanding == 0)
      progress_cycle = core_cycle;
    if (!finishing && armed && core_cycle - progress_cycle > longint'(HANG_CYCLES)) begin
      fail($sformatf("watchdog: no beat moved for %0d core cycles, %0d tiles outstanding, fabric mode %0d with %0d tiles, %0d sends, %0d beats waiting, beat presented %b, header hold %b, %0d unresolved lanes, cmp_space %b, cmp_ready %b",
                     HANG_CYCLES, outstanding, fabric_mode, tile_work.size(), sends_active, item_index.size(),
                     present_valid, header_hold, ambiguous_queue.size(), cmp_space, cmp_ready));
      finish_run();
    end
  end

  // ----------------------------------------------------------------------------
  // Register master
  // ----------------------------------------------------------------------------
  bit  reg_abandon       = 0;
  bit  reg_busy          = 0;
  real reg_request_time  = 0.0;
  real reg_ack_seen_time = 0.0;
  real ack_rise_time     = 0.0;
  real ack_fall_time     = 0.0;

  // The master acts on values sampled at the edge. A task resumed by the
  // clock itself may see the outputs that the edge has just updated.
  logic        reg_ack_sample   = 1'b0;
  logic [31:0] reg_rdata_sample = '0;
  event        reg_edge;

  always @(posedge reg_clk) begin
    reg_ack_sample   = reg_ack;
    reg_rdata_sample = reg_rdata;
    -> reg_edge;
  end

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  always @(negedge reg_ack)
    ack_fall_time = $realtime;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;

    completed = 1'b0;
    read_data = '0;
    @(reg_edge);
    while (!reg_rst_n || reg_abandon)
      @(reg_edge);
    reg_req          <= 1'b1;
    reg_we           <= write;
    reg_addr         <= address;
    reg_wdata        <= data;
    reg_request_time = $realtime;
    reg_busy         = 1'b1;
    waited           = 0;
    forever begin
      @(reg_edge);
      if (reg_abandon) begin
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack_sample)
        break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register access to %h not acknowledged within 2000 reg_clk cycles", address));
        reg_req  <= 1'b0;
        reg_busy = 1'b0;
        return;
      end
    end
    read_data         = reg_rdata_sample;
    reg_ack_seen_time = $realtime;
    reg_req           <= 1'b0;
    reg_we            <= 1'($urandom);
    reg_addr          <= 12'($urandom);
    reg_wdata         <= $urandom;
    waited            = 0;
    forever begin
      @(reg_edge);
      if (!reg_ack_sample || reg_abandon)
        break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("reg_ack of the access to %h stayed high for 2000 reg_clk cycles", address));
        break;
      end
    end
    completed = 1'b1;
    reg_busy  = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit completed;

    reg_access(1'b0, address, '0, value, completed);
    if (!completed)
      fail($sformatf("read of %h was not completed", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit          completed;
    logic [31:0] ignored;

    reg_access(1'b1, address, value, ignored, completed);
    if (!completed)
      fail($sformatf("write of %h to %h was not completed", value, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;

    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic lane_enable_write(input logic [31:0] value);
    if (value[3:0] != 0) begin
      pending_mask      = int'(value[3:0]);
      change_pending    = 1'b1;
      lane_enable_value = int'(value[3:0]);
    end
    reg_write(ADDRESS_LANE_ENABLE, value);
  endtask

  // Waits until no change is pending and checks the enabled set.
  task automatic wait_enable_applied(input int expected);
    logic [31:0] status;
    int          polls;

    polls = 0;
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if (!status[0])
        break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("STATUS.enable_pending still set %0d reads after the last tile, STATUS %h", polls, status));
        break;
      end
    end
    if (int'(status[7:4]) != expected)
      fail($sformatf("STATUS active enables %h after the change, expected %h", status[7:4], expected));
    if (change_pending) begin
      change_pending = 1'b0;
      active_mask    = expected;
      next_lane      = lowest_lane(active_mask);
    end else if (active_mask != expected) begin
      fail($sformatf("bench: enabled set %h, expected %h", active_mask, expected));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  int  resets_applied      = 0;

  task automatic reset_begin(input bit core, input bit fabric, input bit register);
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    if (register) begin
      reg_rst_n   = 1'b0;
      reg_abandon = 1'b1;
      reg_req     <= 1'b0;
    end
    if (core || fabric)
      model_path_reset(core);
    if (fabric)
      fabric_model_reset();
    resets_applied++;
  endtask

  task automatic reset_end(input bit core, input bit fabric, input bit register);
    if (core)
      core_rst_n = 1'b1;
    if (fabric)
      fabric_rst_n = 1'b1;
    if (register) begin
      reg_rst_n   = 1'b1;
      reg_abandon = 1'b0;
    end
    if (core || fabric)
      flush_and_requeue();
  endtask

  task automatic reset_pulse(input bit core, input bit fabric, input bit register, input real length_ns);
    reset_begin(core, fabric, register);
    #(length_ns);
    reset_end(core, fabric, register);
  endtask

  // A netlist starts its flops at any value, and the design's assertions
  // hold only once the resets have reached them. They are switched on at
  // the end of the power-up reset.
  task automatic power_up(input real length_ns);
    $assertoff(0, dut);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    reg_rst_n    = 1'b0;
    reg_abandon  = 1'b1;
    model_path_reset(1'b1);
    #(length_ns);
    $asserton(0, dut);
    reg_rst_n   = 1'b1;
    reg_abandon = 1'b0;
    #(random_ns(0.0, 3.0));
    fabric_rst_n = 1'b1;
    #(random_ns(0.0, 3.0));
    core_rst_n = 1'b1;
    flush_and_requeue();
    repeat (10) @(posedge core_clk);
    armed = 1'b1;
  endtask

  // ----------------------------------------------------------------------------
  // Waits and checks
  // ----------------------------------------------------------------------------
  task automatic wait_drained(input int settle = 60);
    forever begin
      @(posedge core_clk);
      if (fabric_idle() && outstanding == 0 && ambiguous_queue.size() == 0)
        break;
    end
    repeat (settle) @(posedge core_clk);
  endtask

  // Waits until no tile is outstanding while later tiles wait for their header.
  task automatic wait_no_outstanding();
    forever begin
      @(posedge core_clk);
      if (!present_valid && sends_active == 0 && outstanding == 0 && ambiguous_queue.size() == 0)
        break;
    end
  endtask

  task automatic wait_tiles_done(input int count);
    while (tiles_done < count) begin
      @(posedge core_clk);
      if (fabric_idle() && outstanding == 0) begin
        fail($sformatf("bench: the run ran out of tiles waiting for tile %0d", count));
        break;
      end
    end
  endtask

  // Waits until no beat has been taken for the given number of fabric cycles
  task automatic wait_input_quiet(input int cycles);
    longint seen;
    int     quiet;

    seen  = input_beats;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge fabric_clk);
      quiet = input_beats == seen ? quiet + 1 : 0;
      seen  = input_beats;
    end
  endtask

  task automatic wait_headers(input int count);
    while (headers_accepted < count) begin
      @(posedge core_clk);
      if (fabric_idle() && outstanding == 0) begin
        fail($sformatf("bench: the run ran out of tiles waiting for header %0d", count));
        break;
      end
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    int          expected;

    expected = predicted_length_errors > 65535 ? 65535 : predicted_length_errors;
    reg_expect(ADDRESS_ERR_LENGTH, 32'h0000_FFFF, 32'(expected), {what, ", ERR_LENGTH"});
    expected = predicted_protocol_errors > 65535 ? 65535 : predicted_protocol_errors;
    reg_expect(ADDRESS_ERR_PROTOCOL, 32'h0000_FFFF, 32'(expected), {what, ", ERR_PROTOCOL"});
    reg_read(ADDRESS_TILES_DONE, value);
    if (value != 32'(tiles_done_register))
      fail($sformatf("%s, TILES_DONE reads %0d, expected %0d", what, value, 32'(tiles_done_register)));
    reg_expect(ADDRESS_STATUS, 32'h0000_01F1, 32'(active_mask << 4), {what, ", STATUS"});
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'(lane_enable_value), {what, ", LANE_ENABLE"});
  endtask

  task automatic clear_errors();
    reg_write(ADDRESS_ERR_LENGTH, $urandom);
    reg_write(ADDRESS_ERR_PROTOCOL, $urandom);
    predicted_length_errors   = 0;
    predicted_protocol_errors = 0;
    reg_expect(ADDRESS_ERR_LENGTH, 32'h0000_FFFF, 0, "ERR_LENGTH after its clear");
    reg_expect(ADDRESS_ERR_PROTOCOL, 32'h0000_FFFF, 0, "ERR_PROTOCOL after its clear");
  endtask

  function automatic int tile_cycles_figure();
    int worst;

    worst = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint first;
      longint last;
      int     count;
      int     mean;

      count = lane_end_cycles[lane].size();
      if (count < 2)
        continue;
      first = lane_end_cycles[lane][0];
      last  = lane_end_cycles[lane][0];
      foreach (lane_end_cycles[lane][i]) begin
        if (lane_end_cycles[lane][i] < first)
          first = lane_end_cycles[lane][i];
        if (lane_end_cycles[lane][i] > last)
          last = lane_end_cycles[lane][i];
      end
      mean = int'((real'(last - first) / real'(count - 1)) + 0.5);
      $display("lane %0d: %0d tiles, %0d core cycles from the end of the first to the end of the last, %0d a tile",
               lane, count, last - first, mean);
      if (mean > worst)
        worst = mean;
    end
    return worst;
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    $display("longest wait at cmp_ready with the fabric following cmp_space: %0d cycles", ready_wait_worst);
    $display("summary: %s, %0d input beats, %0d output beats, %0d headers taken, %0d dropped, %0d tiles done, %0d lost, %0d resets, %0d display cycles checked, %0d core cycles",
             test_name, input_beats, output_beats, headers_accepted, headers_dropped, tiles_done, tiles_lost, resets_applied,
             display_checked, core_cycle);
    if (total_failures() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures (%0d scoreboard and sequence, %0d port, %0d display)",
               total_failures(), failures, port_failures, display_failures);
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // Run: sustained workload and worst compression
  // ----------------------------------------------------------------------------
  task automatic run_throughput(input string name, input string figure);
    int first;
    int count;
    int cycles;

    first = load_records(name, count);
    power_up(100.0);
    fabric_mode      = MODE_TILES;
    space_lag        = 0;
    header_lookahead = 16;
    ready_mode       = READY_ALWAYS;
    measuring        = 1'b1;
    for (int i = 0; i < count; i++)
      tile_work.push_back(first + i);
    wait_drained();
    measuring = 1'b0;
    if (tiles_done != count)
      fail($sformatf("%0d of %0d tiles completed", tiles_done, count));
    $display("compressed input: %0d fabric cycles with a beat taken, %0d with a beat refused by cmp_ready, %0d with beats waiting for cmp_space or a header",
             fabric_busy_cycles, fabric_refused_cycles, fabric_empty_cycles);
    cycles = tile_cycles_figure();
    $display("FIGURE %s %0d", figure, cycles);
    if (cycles > TILE_CYCLES_LIMIT)
      fail($sformatf("%s: %0d cycles a tile, above the limit of %0d", name, cycles, TILE_CYCLES_LIMIT));
    check_counters(name);
  endtask

  // ----------------------------------------------------------------------------
  // Run: fabric that ignores cmp_space
  // ----------------------------------------------------------------------------
  task automatic run_ignore_space();
    int workload;
    int worst;
    int escape;
    int mid_beat;
    int count;
    int order[$];

    workload = load_records("workload", count);
    worst    = load_records("worst", count);
    escape   = load_records("escape", count);
    mid_beat = load_records("mid_beat", count);
    for (int i = 0; i < 4; i++)
      order.push_back(workload + i);
    for (int i = 0; i < 8; i++)
      order.push_back(worst + i);
    order.push_back(escape);
    order.push_back(mid_beat);
    order.push_back(escape + 1);
    order.push_back(mid_beat + 1);
    for (int i = 4; i < 8; i++)
      order.push_back(workload + i);

    power_up(100.0);
    fabric_mode   = MODE_BEATS;
    ready_mode    = READY_RANDOM;
    ready_percent = 92;
    foreach (order[i])
      append_record_items(order[i]);
    wait_drained();
    if (tiles_done != order.size())
      fail($sformatf("%0d of %0d tiles completed", tiles_done, order.size()));
    check_counters("fabric ignoring cmp_space");
  endtask

  // ----------------------------------------------------------------------------
  // Run: code and prediction extremes
  // ----------------------------------------------------------------------------
  localparam int PADDED_NOISE_TILES = 16;
  localparam int PADDED_TILES       = 12;

  // The luma codes of a flat tile take 2,060 bits and end in word 32 of its
  // substream. A length of 18 beats, 36 words, leaves three words after it.
  localparam int HELD_LUMA_BEATS    = 18;
  localparam int HELD_CHROMA_BEATS  = 9;
  localparam int HELD_SLOT          = 44;

  task automatic run_content();
    string names[$];
    int    total;
    int    worst;
    int    workload;
    int    count;

    names = '{"escape", "extreme_codes", "flat_chroma", "edge_chroma", "alpha_limits", "outlier"};
    power_up(100.0);
    fabric_mode   = MODE_TILES;
    space_lag     = 0;
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    total         = 0;

    // Substreams of the longest legal length over an all-zero payload. The
    // codes end within the first 17 luma and 9 chroma beats, so the lane
    // finishes the tile while most of each substream is still to come.
    tile_work.push_back(flat_record(60, 432, 216, 432, 216));
    total++;

    foreach (names[n]) begin
      int first;
      int count;

      first = load_records(names[n], count);
      for (int i = 0; i < count; i++)
        tile_work.push_back(first + i);
      total += count;
    end
    luma_first = 1'b1;
    wait_drained();
    if (tiles_done != total)
      fail($sformatf("%0d of %0d tiles completed", tiles_done, total));
    check_counters("content cases");

    // Each lane ends the codes of these tiles while words of the same
    // substream are still to be read, at every phase of its refill, and the
    // tile behind starts at its own first word. The refill runs to the end
    // of a tile for luma in the noise tiles and for chroma in the 2:1 tiles.
    section("codes ending before their substreams");
    worst      = load_records("worst", count);
    workload   = load_records("workload", count);
    luma_first = 1'b0;
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < PADDED_NOISE_TILES; i++)
      tile_work.push_back(padded_record(worst + i, $urandom_range(8, 3), $urandom_range(8, 3)));
    for (int i = 0; i < PADDED_TILES; i++)
      tile_work.push_back(padded_record(workload + i, $urandom_range(6, 1), $urandom_range(6, 1)));
    for (int i = PADDED_TILES; i < PADDED_TILES + LANES; i++)
      tile_work.push_back(workload + i);
    total += PADDED_NOISE_TILES + PADDED_TILES + LANES;
    wait_drained();
    if (tiles_done != total)
      fail($sformatf("%0d of %0d tiles completed", tiles_done, total));
    check_counters("codes ending before their substreams");

    // Each lane takes a flat tile and then a workload tile. A flat tile's
    // codes use a word in 32 cycles, so the decoder holds words 32 to 34 as
    // it reads the last code. Word 35, the substream's last, is in the luma
    // prefetch, whose other entry holds the first word of the workload tile.
    // The tile end must drop the one and serve the other.
    section("luma tile ends with a word of the next tile prefetched");
    for (int lane = 0; lane < LANES; lane++)
      tile_work.push_back(flat_record(HELD_SLOT + lane, HELD_LUMA_BEATS, HELD_CHROMA_BEATS,
                                      HELD_LUMA_BEATS, HELD_CHROMA_BEATS));
    for (int i = PADDED_TILES + LANES; i < PADDED_TILES + 2 * LANES; i++)
      tile_work.push_back(workload + i);
    total += 2 * LANES;
    wait_drained();
    if (tiles_done != total)
      fail($sformatf("%0d of %0d tiles completed", tiles_done, total));
    check_counters("luma tile ends with a word of the next tile prefetched");
  endtask

  // ----------------------------------------------------------------------------
  // Run: length and protocol errors
  // ----------------------------------------------------------------------------
  // Holds the chroma of one lane until its luma has run three tiles ahead
  // and its luma FIFO has shown no space for 200 fabric cycles.
  task automatic hold_chroma_until_ahead(input int lane, input string what);
    int start;
    int low_cycles;
    int waited;

    start            = luma_done_count[lane];
    hold_chroma_lane = lane;
    low_cycles       = 0;
    waited           = 0;
    forever begin
      @(posedge fabric_clk);
      low_cycles = cmp_space[2 * lane] ? 0 : low_cycles + 1;
      waited++;
      if (luma_done_count[lane] - start >= 3 && low_cycles >= 200)
        break;
      if (waited > 12000) begin
        note($sformatf("%s: lane %0d luma ran %0d tiles ahead of its chroma before the hold ended",
                       what, lane, luma_done_count[lane] - start));
        break;
      end
    end
    note($sformatf("%s: lane %0d chroma released after %0d luma tiles without chroma, luma FIFO full for %0d cycles",
                   what, lane, luma_done_count[lane] - start, low_cycles));
    hold_chroma_lane = -1;
  endtask

  task automatic run_errors();
    int    workload;
    int    overlong;
    int    truncated;
    int    count;
    int    order[$];
    int    cases[$];
    string names[$];

    workload  = load_records("workload", count);
    overlong  = load_records("overlong", count);
    truncated = truncated_record(workload + 30, 60);

    // Overlong and truncated luma behind three tiles of luma on lane 0
    for (int i = 0; i < 12; i++)
      order.push_back(workload + i);
    order.push_back(overlong);
    for (int i = 12; i < 15; i++)
      order.push_back(workload + i);
    order.push_back(truncated);
    for (int i = 15; i < 19; i++)
      order.push_back(workload + i);

    power_up(100.0);
    fabric_mode = MODE_TILES;
    space_lag   = 0;
    luma_first  = 1'b1;
    ready_mode  = READY_ALWAYS;
    foreach (order[i])
      tile_work.push_back(order[i]);
    hold_chroma_until_ahead(0, "overlong and truncated luma");
    wait_drained();
    luma_first = 1'b0;
    if (predicted_length_errors != 2 || predicted_protocol_errors != 0)
      fail($sformatf("bench: overlong and truncated tiles gave %0d length and %0d protocol errors",
                     predicted_length_errors, predicted_protocol_errors));
    check_counters("overlong and truncated luma behind three tiles");
    clear_errors();

    // The error cases one after another, each in its own order
    section("error cases");
    names = '{"truncated", "overlong", "corrupt", "mid_beat", "stray_payload", "dup_header", "fifo_order"};
    fabric_mode = MODE_BEATS;
    foreach (names[n]) begin
      int id;

      id = load_case(names[n]);
      if (id >= 0) begin
        append_case_items(id);
        cases.push_back(id);
      end
    end
    wait_drained();
    foreach (cases[n]) begin
      int id;

      id = cases[n];
      if (case_headers[id] != case_tiles[id])
        fail($sformatf("case %s: bench accepted %0d headers, meta.memh %0d", case_name[id], case_headers[id], case_tiles[id]));
      if (case_predicted_length[id] != case_length_errors[id] || case_predicted_protocol[id] != case_protocol_errors[id])
        fail($sformatf("case %s: bench predicts %0d length and %0d protocol errors, meta.memh %0d and %0d",
                       case_name[id], case_predicted_length[id], case_predicted_protocol[id],
                       case_length_errors[id], case_protocol_errors[id]));
    end
    check_counters("error cases");

    // Overlong substreams whose cmp_last beat lies past the length end their
    // record, so the tiles behind them on the same FIFOs decode exactly.
    section("overlong substreams on lane 1 alone");
    lane_enable_write(32'h2);
    wait_enable_applied(2);
    fabric_mode = MODE_TILES;
    space_lag   = 3;
    for (int i = 0; i < 6; i++)
      tile_work.push_back(overlong + i);
    tile_work.push_back(workload + 40);
    tile_work.push_back(flat_record(90, 1, 0, 1, 2));
    tile_work.push_back(workload + 41);
    wait_drained();
    lane_enable_write(32'hF);
    wait_enable_applied(15);
    check_counters("overlong substreams on lane 1");
  endtask

  // ----------------------------------------------------------------------------
  // Run: output stall and full lane FIFOs
  // ----------------------------------------------------------------------------
  localparam int ROOM_ROUNDS        = 4;
  localparam int ROOM_CHROMA_BEATS  = 29;
  localparam int STALL_TILES        = 32;

  // Of twelve one-beat tiles the stalled lane takes four, and the other
  // eight wait on cmp_space. The input is quiet within 50 cycles.
  localparam int SHORT_TILES        = 12;
  localparam int SHORT_STALL_CYCLES = 600;

  // Output stalls through which a lane alone holds its tile time, as the
  // specification gives them (5.3)
  localparam int PERIOD_LOW_CYCLES  = 24;
  localparam int PERIOD_CYCLES      = 96;
  localparam int PERIOD_TILES       = 6;

  task automatic lane_alone_through_stalls(input int workload);
    int done;
    int cycles;

    done             = tiles_done;
    ready_mode       = READY_PERIOD;
    ready_low_cycles = PERIOD_LOW_CYCLES;
    ready_period     = PERIOD_CYCLES;
    ready_phase      = 0;
    measuring        = 1'b1;
    for (int i = 0; i < PERIOD_TILES; i++)
      tile_work.push_back(workload + i);
    wait_drained();
    measuring = 1'b0;
    if (tiles_done != done + PERIOD_TILES)
      fail($sformatf("%0d of %0d tiles completed with pix_ready low %0d cycles in %0d", tiles_done - done, PERIOD_TILES,
                     ready_low_cycles, ready_period));
    cycles = tile_cycles_figure();
    note($sformatf("a lane alone with pix_ready low %0d cycles in %0d: %0d cycles a tile", ready_low_cycles, ready_period, cycles));
    if (cycles > TILE_CYCLES_LIMIT)
      fail($sformatf("a lane alone with pix_ready low %0d cycles in %0d: %0d cycles a tile, above the limit of %0d",
                     ready_low_cycles, ready_period, cycles, TILE_CYCLES_LIMIT));
    for (int lane = 0; lane < LANES; lane++)
      lane_end_cycles[lane].delete();
  endtask

  task automatic run_stall();
    longint output_beats_stalled;
    int workload;
    int count;
    int done;

    workload = load_records("workload", count);
    power_up(100.0);
    fabric_mode      = MODE_TILES;
    space_lag        = 3;
    header_lookahead = 16;
    ready_mode       = READY_RANDOM;
    ready_percent    = 85;
    for (int i = 24; i < 24 + STALL_TILES; i++)
      tile_work.push_back(workload + i);

    // Luma into lane 1 while its chroma FIFO is empty
    luma_first = 1'b1;
    hold_chroma_until_ahead(1, "luma into a full luma buffer");
    luma_first = 1'b0;

    done = tiles_done;
    wait_tiles_done(done + 6);
    repeat (200) @(posedge core_clk);
    ready_force_low = 1'b1;
    space_low_seen  = '0;
    repeat (1000) @(posedge core_clk);
    if (space_low_seen != 8'hFF)
      fail($sformatf("with pix_ready low for 1,000 cycles, cmp_space stayed high on FIFOs %b", ~space_low_seen));
    ready_force_low = 1'b0;
    ready_mode      = READY_BURSTS;
    wait_drained();
    if (tiles_done != STALL_TILES)
      fail($sformatf("%0d of %0d tiles completed", tiles_done, STALL_TILES));
    check_counters("output stall");

    // Substreams of one beat end faster than a stalled lane decodes them, so
    // here cmp_space is held low by its limit of two ended substreams.
    section("short substreams into a stalled lane 2");
    lane_enable_write(32'h4);
    wait_enable_applied(4);
    done             = tiles_done;
    header_lookahead = SHORT_TILES;
    ready_force_low  = 1'b1;
    repeat (2) @(posedge core_clk);
    output_beats_stalled = output_beats;
    for (int i = 0; i < SHORT_TILES; i++)
      tile_work.push_back(flat_record(96 + i, 1, 1, 1, 1));
    repeat (SHORT_STALL_CYCLES) @(posedge core_clk);
    if (output_beats_stalled != output_beats)
      fail("pixel beats left while pix_ready was low");
    ready_force_low = 1'b0;
    wait_drained();
    if (tiles_done != done + SHORT_TILES)
      fail($sformatf("%0d of %0d flat tiles completed", tiles_done - done, SHORT_TILES));

    // A fabric that ignores cmp_space starts more substreams than the
    // stalled lane can hold, so cmp_ready holds the input until it drains.
    section("short substreams into a stalled lane 2, cmp_space ignored");
    done            = tiles_done;
    fabric_mode     = MODE_BEATS;
    ready_force_low = 1'b1;
    repeat (2) @(posedge core_clk);
    output_beats_stalled = output_beats;
    for (int i = 0; i < 10; i++)
      append_record_items(flat_record(96 + i, 1, 1, 1, 1));
    repeat (1000) @(posedge core_clk);
    if (output_beats_stalled != output_beats)
      fail("pixel beats left while pix_ready was low");
    ready_force_low = 1'b0;
    wait_drained();
    if (tiles_done != done + 10)
      fail($sformatf("%0d of 10 flat tiles completed", tiles_done - done));
    fabric_mode = MODE_TILES;
    header_lookahead = 16;

    // The lane's output FIFO carries it through each stall
    section("lane 2 alone through periodic output stalls");
    lane_alone_through_stalls(workload);
    ready_mode = READY_BURSTS;
    lane_enable_write(32'hF);
    wait_enable_applied(15);
    check_counters("short substreams into a stalled lane");

    // Chroma sent before its luma stops in the lane, so each high flag is
    // taken as room for nine beats of a FIFO that nothing reads. Each round
    // adds 29 beats to every chroma FIFO's read count, so over four rounds
    // the count takes every value modulo four while the flag is tested.
    section("room promised by cmp_space");
    room_rule  = 1'b1;
    ready_mode = READY_ALWAYS;
    done       = tiles_done;
    for (int round = 0; round < ROOM_ROUNDS; round++) begin
      hold_luma = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        tile_work.push_back(flat_record(60 + LANES * round + lane, 1, ROOM_CHROMA_BEATS, 1, ROOM_CHROMA_BEATS));
      wait_headers(headers_accepted + LANES);
      wait_input_quiet(100);
      hold_luma = 1'b0;
      wait_drained();
    end
    room_rule = 1'b0;
    if (tiles_done != done + ROOM_ROUNDS * LANES)
      fail($sformatf("%0d of %0d tiles completed under the room rule", tiles_done - done, ROOM_ROUNDS * LANES));
    check_counters("room promised by cmp_space");
  endtask

  // ----------------------------------------------------------------------------
  // Run: each reset alone in mid-traffic
  // ----------------------------------------------------------------------------
  // Phases seen at the port: 1 request, 2 request and acknowledge,
  // 3 acknowledge after the request fell, 4 idle after the access.
  task automatic wait_phase(input int phase);
    int skip;

    skip = phase == 1 ? $urandom_range(2, 0) : 0;
    if (phase == 4) begin
      while (!reg_busy)
        @(posedge reg_clk);
      while (reg_busy)
        @(posedge reg_clk);
      #(random_ns(0.2, 4.8));
      return;
    end
    forever begin
      @(posedge reg_clk);
      #0.3;
      if ((phase == 1 && reg_req && !reg_ack) || (phase == 2 && reg_req && reg_ack) || (phase == 3 && !reg_req && reg_ack)) begin
        if (skip == 0)
          break;
        skip--;
      end
    end
    #(random_ns(0.0, 0.8));
  endtask

  task automatic core_reset_in_phase(input int phase, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit          completed;

    fork
      begin
        reg_access(1'b0, address, '0, value, completed);
      end
      begin
        wait_phase(phase);
        reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
        if (phase == 4)
          reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'h0000_000F,
                     "LANE_ENABLE read in the first cycle after a core reset");
      end
    join
    if (!completed || value != expected)
      fail($sformatf("read of %h with a core reset in handshake phase %0d: completed %b, data %h, expected %h",
                     address, phase, completed, value, expected));
  endtask

  // The beat that the pixel output presents ends its tile
  function automatic bit presented_beat_ends_tile();
    int lane;
    int kind;
    int entry;

    if (!pix_valid)
      return 1'b0;
    lane = int'(pix_lane);
    kind = pix_chroma ? 1 : 0;
    if (lane_queue[2 * lane + kind].size() == 0)
      return 1'b0;
    entry = lane_queue[2 * lane + kind][0];
    return entry_beats[entry][kind] == (kind == 1 ? CHROMA_OUT_BEATS : LUMA_OUT_BEATS) - 1
           && entry_beats[entry][1 - kind] == (kind == 1 ? LUMA_OUT_BEATS : CHROMA_OUT_BEATS);
  endfunction

  // The output is stepped one beat at a time until the beat presented ends
  // a tile. The fabric reset then starts just after an edge, and the beat is
  // taken at the fourth core edge after it, where the reset holds the merge.
  task automatic fabric_reset_at_last_beat();
    int  steps;
    int  done_before;
    int  at_reset_before;
    real reset_time;

    ready_mode  = READY_STEPS;
    ready_steps = 0;
    repeat (3) @(posedge core_clk);
    steps = 0;
    forever begin
      @(posedge core_clk);
      #0.1;
      if (presented_beat_ends_tile())
        break;
      ready_steps = 1;
      steps++;
      if (steps > 4000) begin
        fail("bench: no beat that ends a tile reached the pixel output");
        break;
      end
      repeat (2) @(posedge core_clk);
    end
    done_before      = tiles_done;
    at_reset_before  = tiles_at_merge_reset;
    reset_time       = $realtime;
    reset_begin(1'b0, 1'b1, 1'b0);
    repeat (2) @(posedge core_clk);
    #0.1;
    ready_steps = 1;
    repeat (2) @(posedge core_clk);
    #0.1;
    if (tiles_done != done_before + 1 || tiles_at_merge_reset != at_reset_before + 1)
      fail("bench: the beat that ends a tile was not taken at the fourth core edge of a fabric reset");
    note($sformatf("fabric reset at %0.3f ns, the last beat of a tile taken at the fourth core edge after it, %0d beats stepped",
                   reset_time, steps));
    #(RESET_MINIMUM_NS);
    reset_end(1'b0, 1'b1, 1'b0);
    ready_mode = READY_RANDOM;
  endtask

  task automatic run_resets_mid();
    int          workload;
    int          count;
    int          lost;
    logic [31:0] value;
    int          tile_five;
    int          stale;
    int          requeued;

    workload = load_records("workload", count);
    power_up(100.0);
    fabric_mode      = MODE_TILES;
    space_lag        = 0;
    header_lookahead = 8;
    ready_mode       = READY_RANDOM;
    ready_percent    = 90;
    for (int i = 0; i < 32; i++)
      tile_work.push_back(workload + i);

    // Fabric reset, then a beat and a register access in the first cycle
    section("fabric reset");
    wait_tiles_done(4);
    #(random_ns(0.0, 300.0));
    reset_begin(1'b0, 1'b1, 1'b0);
    #120.0;
    fork
      reset_end(1'b0, 1'b1, 1'b0);
      reg_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read in the first cycle after a fabric reset");
    join

    // TILES_DONE keeps its count through a fabric reset alone, with the
    // tile whose last beat leaves as the reset takes hold of the merge
    section("fabric reset at the last beat of a tile");
    wait_tiles_done(tiles_done + 2);
    fabric_reset_at_last_beat();
    header_hold = 1'b1;
    wait_no_outstanding();
    reg_read(ADDRESS_TILES_DONE, value);
    note($sformatf("TILES_DONE after a fabric reset alone: %0d, with %0d tiles taken at the pixel output since the core reset",
                   value, tiles_done));
    if (value != 32'(tiles_done_register) || tiles_done_register != tiles_done)
      fail($sformatf("TILES_DONE after a fabric reset alone reads %0d, expected %0d, every tile taken since the core reset, %0d of them as a reset took hold of the merge",
                     value, tiles_done, tiles_at_merge_reset));
    header_hold = 1'b0;

    // Core resets in each phase of a register access
    section("core resets in handshake phases");
    wait_tiles_done(tiles_done + 4);
    core_reset_in_phase(1, ADDRESS_FORMAT, FORMAT_VALUE);
    wait_tiles_done(tiles_done + 3);
    core_reset_in_phase(2, ADDRESS_ID, ID_VALUE);
    wait_tiles_done(tiles_done + 3);
    core_reset_in_phase(3, ADDRESS_ID, ID_VALUE);
    wait_tiles_done(tiles_done + 3);
    core_reset_in_phase(4, ADDRESS_FORMAT, FORMAT_VALUE);

    // Register reset during an access loses no tile
    section("register reset");
    wait_tiles_done(tiles_done + 3);
    lost = tiles_lost;
    fork
      begin
        bit completed;

        reg_access(1'b0, ADDRESS_TILES_DONE, '0, value, completed);
      end
      begin
        wait_phase(1);
        reset_begin(1'b0, 1'b0, 1'b1);
        #(random_ns(80.0, 150.0));
        reset_end(1'b0, 1'b0, 1'b1);
        reg_expect(ADDRESS_FORMAT, 32'hFFFF_FFFF, FORMAT_VALUE, "FORMAT read in the first cycle after a register reset");
      end
    join
    wait_drained();
    if (tiles_lost != lost)
      fail($sformatf("%0d tiles lost across a register reset", tiles_lost - lost));
    check_counters("resets in mid-traffic");

    // Core reset a few cycles after a fabric reset ends. The headers taken
    // in between are sent again behind the header held through the reset.
    section("core reset just after a fabric reset");
    for (int i = 16; i < 28; i++)
      tile_work.push_back(workload + i);
    wait_tiles_done(tiles_done + 1);
    reset_begin(1'b0, 1'b1, 1'b0);
    #(random_ns(RESET_MINIMUM_NS, RESET_MINIMUM_NS + 10.0));
    reset_end(1'b0, 1'b1, 1'b0);
    #(random_ns(5.0, 8.0));
    reset_begin(1'b1, 1'b0, 1'b0);
    #(RESET_MINIMUM_NS);
    requeued = pending_requeue.size();
    for (int entry = entry_first_open; entry < entry_count; entry++)
      if (entry_state[entry] == ENTRY_OPEN)
        requeued++;
    if (!present_valid || !present_header || requeued == 0)
      fail($sformatf("bench: the core reset ends with %0d tiles to send again and presented beat %b, header %b",
                     requeued, present_valid, present_header));
    reset_end(1'b1, 1'b0, 1'b0);
    wait_drained();
    check_counters("core reset just after a fabric reset");

    // Core reset after a header and 10 luma beats, the fabric not reset
    section("stale payload after a core reset");
    fabric_mode = MODE_BEATS;
    tile_five   = workload + 10;
    for (int i = 35; i < 40; i++)
      append_record_items(workload + i);
    append_item(record_header[tile_five], record_expect[tile_five], 1'b1, tile_five, -1);
    for (int i = 0; i < 10; i++)
      append_item(record_first[tile_five][0] + i, -1, 1'b1, tile_five, -1);
    while (!fabric_idle())
      @(posedge fabric_clk);
    repeat (20) @(posedge fabric_clk);
    requeue_enabled = 1'b0;
    reset_pulse(1'b1, 1'b0, 1'b0, 100.0);
    requeue_enabled = 1'b1;
    stale = record_beats[tile_five][0] - 10 + record_beats[tile_five][1];
    for (int kind = 0; kind < 2; kind++)
      for (int i = (kind == 0 ? 10 : 0); i < record_beats[tile_five][kind]; i++)
        append_item(record_first[tile_five][kind] + i, -1, 1'b1, tile_five, -1);
    for (int i = 40; i < 44; i++)
      append_record_items(workload + i);
    for (int i = 35; i < 40; i++)
      append_record_items(workload + i);
    append_record_items(tile_five);
    wait_drained();
    if (predicted_protocol_errors != stale)
      fail($sformatf("bench: %0d stale beats after the core reset, %0d protocol errors predicted", stale, predicted_protocol_errors));
    check_counters("stale payload after a core reset");
  endtask

  // ----------------------------------------------------------------------------
  // Run: resets at their minimum length
  // ----------------------------------------------------------------------------
  task automatic minimum_resets(input bit core, input bit fabric, input bit register, input bit staggered);
    real offset_fabric;
    real offset_register;

    offset_fabric   = staggered ? random_ns(0.0, 40.0) : 0.0;
    offset_register = staggered ? random_ns(0.0, 40.0) : 0.0;
    fork
      if (core)
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MINIMUM_NS);
      if (fabric) begin
        #(offset_fabric);
        reset_pulse(1'b0, 1'b1, 1'b0, RESET_MINIMUM_NS);
      end
      if (register) begin
        #(offset_register);
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_MINIMUM_NS);
      end
    join
  endtask

  int handshake_phase_hits [6];

  // A write of LANE_ENABLE with resets placed against its request
  task automatic handshake_point(input int kind, input real offset, input logic [3:0] value);
    bit          core;
    bit          register;
    bit          completed;
    logic [31:0] ignored;
    logic [31:0] read_value;
    real         reset_time;
    real         fall_time;
    real         request_time;
    real         rise_time;
    int          previous;
    int          phase;
    bit          ack_before;

    core      = kind != 1;
    register  = kind != 0;
    previous  = lane_enable_value;
    completed = 1'b0;
    phase     = 0;
    fork
      begin
        if (offset < 0.0)
          #(-offset);
        reg_access(1'b1, ADDRESS_LANE_ENABLE, {28'($urandom), value}, ignored, completed);
      end
      begin
        if (offset >= 0.0) begin
          @(posedge reg_clk);
          #(offset + 0.05);
        end
        phase = !reg_busy ? (completed ? 4 : 0) : (reg_req && !reg_ack) ? 1 : (reg_req && reg_ack) ? 2 : (!reg_req && reg_ack) ? 3 : 5;
        reset_time = $realtime;
        ack_before = reg_ack_seen_time > reg_request_time && reg_ack_seen_time < reset_time && reg_busy;
        reset_pulse(core, 1'b0, register, RESET_MINIMUM_NS);
      end
    join
    handshake_phase_hits[phase]++;
    fall_time    = ack_fall_time;
    request_time = reg_request_time;
    rise_time    = ack_rise_time;
    #20.0;
    reg_read(ADDRESS_LANE_ENABLE, read_value);
    if (kind == 0) begin
      if (!completed)
        fail($sformatf("write of LANE_ENABLE with a core reset %0.2f ns after its request was not completed", offset));
      else if (reset_time < fall_time && read_value[3:0] != value)
        fail($sformatf("core reset in phase %0d of a LANE_ENABLE write of %h (request %0.3f ns, reg_ack rose %0.3f ns, reset %0.3f ns, reg_ack fell %0.3f ns): reads %h, the write was not carried out after the reset",
                       phase, value, request_time, rise_time, reset_time, fall_time, read_value[3:0]));
      else if (reset_time > fall_time && read_value[3:0] != 4'hF)
        fail($sformatf("core reset after a LANE_ENABLE write of %h: reads %h, expected the reset value", value, read_value[3:0]));
    end else if (kind == 1) begin
      if ((completed || ack_before) && read_value[3:0] != value)
        fail($sformatf("register reset in phase %0d after an acknowledged LANE_ENABLE write of %h: reads %h", phase, value, read_value[3:0]));
      else if (read_value[3:0] != value && read_value[3:0] != 4'(previous))
        fail($sformatf("register reset in phase %0d of a LANE_ENABLE write of %h over %h: reads %h", phase, value, previous, read_value[3:0]));
    end else begin
      if (completed && reset_time > fall_time && read_value[3:0] != 4'hF)
        fail($sformatf("core and register reset after a LANE_ENABLE write of %h: reads %h, expected the reset value", value, read_value[3:0]));
      else if (read_value[3:0] != value && read_value[3:0] != 4'hF)
        fail($sformatf("core and register reset in phase %0d of a LANE_ENABLE write of %h: reads %h", phase, value, read_value[3:0]));
    end
    lane_enable_value = int'(read_value[3:0]);
    pending_mask      = lane_enable_value;
    change_pending    = 1'b1;
    wait_enable_applied(lane_enable_value);
    if (core && $urandom_range(3, 0) == 0)
      reg_expect(ADDRESS_TILES_DONE, 32'hFFFF_FFFF, 0, "TILES_DONE after a core reset");
  endtask

  // A tile whose header is accepted just before resets at a swept offset.
  // Once its first luma beats are out, the fabric abandons the rest of the
  // tile when another point follows, since the next reset loses it anyway.
  task automatic crossing_point(input int kind, input real offset, input int record, input bit abandon);
    int accepted;
    int entry;
    int waited;

    accepted = headers_accepted;
    append_record_items(record);
    wait (headers_accepted != accepted);
    #(offset);
    entry = entry_count;
    reset_pulse(kind != 1, kind != 0, 1'b0, RESET_MINIMUM_NS);
    append_record_items(record);
    waited = 0;
    while (record_latest_entry[record] < entry || entry_beats[record_latest_entry[record]][0] < 5) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no luma of the tile sent after a reset %0.2f ns after a header", offset));
        break;
      end
    end
    if (abandon)
      abandon_items();
  endtask

  task automatic run_resets_minimum();
    int  workload;
    int  count;
    int  point;
    real offset;

    workload = load_records("workload", count);
    power_up(RESET_MINIMUM_NS);
    fabric_mode   = MODE_TILES;
    space_lag     = 0;
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    header_lookahead = 8;
    for (int i = 0; i < 20; i++)
      tile_work.push_back(workload + i);

    // Alone and together from the state of random traffic
    section("minimum resets in traffic");
    for (int step = 0; step < 8; step++) begin
      #(random_ns(300.0, 1200.0));
      case (step)
        0: minimum_resets(1'b1, 1'b0, 1'b0, 1'b0);
        1: minimum_resets(1'b0, 1'b1, 1'b0, 1'b0);
        2: minimum_resets(1'b0, 1'b0, 1'b1, 1'b0);
        3: minimum_resets(1'b1, 1'b1, 1'b1, 1'b0);
        4: minimum_resets(1'b1, 1'b1, 1'b0, 1'b1);
        5: minimum_resets(1'b0, 1'b1, 1'b1, 1'b1);
        6: minimum_resets(1'b1, 1'b0, 1'b1, 1'b1);
        default: minimum_resets(1'b1, 1'b1, 1'b1, 1'b1);
      endcase
      reg_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, $sformatf("ID read in the first cycle after reset step %0d", step));
    end
    wait_drained();
    check_counters("minimum resets in traffic");

    // Register handshake crossing
    section("handshake crossing");
    fabric_mode = MODE_BEATS;
    point       = 0;
    for (int kind = 0; kind < 3; kind++)
      for (offset = -8.0; offset < 76.0; offset += (kind == 0 ? 0.97 : 3.1)) begin
        handshake_point(kind, offset, point % 2 == 0 ? 4'h5 : 4'hA);
        point++;
      end
    $display("handshake sweep: %0d points, phases before request %0d, request %0d, acknowledge %0d, acknowledge after request %0d, after the access %0d",
             point, handshake_phase_hits[0], handshake_phase_hits[1], handshake_phase_hits[2],
             handshake_phase_hits[3], handshake_phase_hits[4]);
    for (int phase = 0; phase < 5; phase++)
      if (handshake_phase_hits[phase] == 0)
        fail($sformatf("bench: the handshake sweep never placed a reset in phase %0d", phase));
    lane_enable_write(32'hF);
    wait_enable_applied(15);

    // Compressed beat crossing
    section("compressed beat crossing");
    requeue_enabled = 1'b0;
    point           = 0;
    for (int kind = 0; kind < 3; kind++)
      for (offset = 0.0; offset < 12.0; offset += 0.55) begin
        crossing_point(kind, offset, workload + 24 + point % 8, kind < 2 || offset + 0.55 < 12.0);
        point++;
      end
    requeue_enabled = 1'b1;
    wait_drained();

    fabric_mode = MODE_TILES;
    for (int i = 32; i < 36; i++)
      tile_work.push_back(workload + i);
    wait_drained();
    check_counters("minimum resets across crossings");
  endtask

  // ----------------------------------------------------------------------------
  // Run: lane enables
  // ----------------------------------------------------------------------------
  task automatic lane_change_in_traffic(input logic [31:0] value, input int expected, input int headers_after);
    logic [31:0] status;
    int          outstanding_before;

    wait_headers(headers_accepted + 1);
    #(random_ns(0.0, 12.0));
    outstanding_before = outstanding;
    lane_enable_write(value);
    reg_read(ADDRESS_STATUS, status);
    if (outstanding_before > 0 && outstanding > 0) begin
      if (!status[0] || int'(status[7:4]) != active_mask)
        fail($sformatf("STATUS %h after a LANE_ENABLE write of %h with tiles outstanding, expected pending and active %h",
                       status, value, active_mask));
    end
    wait_headers(headers_accepted + headers_after);
    header_hold = 1'b1;
    wait_no_outstanding();
    wait_enable_applied(expected);
    header_hold = 1'b0;
  endtask

  // The four changes take about 40 headers, and the rest run on all lanes
  localparam int LANE_CHANGE_TILES = 48;

  // Six tiles on lane 1 alone, the first held two chroma beats short of its
  // end until the luma of four has left
  localparam int AHEAD_TILES        = 6;
  localparam int AHEAD_LUMA_TILES   = 4;
  localparam int AHEAD_HELD_BEATS   = 2;
  localparam int AHEAD_QUIET_CYCLES = 2000;

  task automatic run_lanes();
    int workload;
    int worst;
    int count;
    int prepare;
    int done;
    int start;

    workload = load_records("workload", count);
    worst    = load_records("worst", count);
    power_up(100.0);
    fabric_mode      = MODE_TILES;
    space_lag        = 0;
    header_lookahead = 4;
    ready_mode       = READY_RANDOM;
    ready_percent    = 90;
    for (int i = 0; i < LANE_CHANGE_TILES; i++)
      tile_work.push_back(workload + i);

    // Changes in mid-traffic
    section("lane changes in traffic");
    wait_tiles_done(3);
    lane_change_in_traffic(32'h3, 3, 4);
    wait_headers(headers_accepted + 3);
    begin
      lane_enable_write(32'hC);
      lane_enable_write(32'h6);
      lane_enable_write(32'h0);
      reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'h6, "LANE_ENABLE after a write of zero");
      wait_headers(headers_accepted + 3);
      header_hold = 1'b1;
      wait_no_outstanding();
      wait_enable_applied(6);
      header_hold = 1'b0;
    end
    wait_headers(headers_accepted + 3);
    lane_change_in_traffic(32'hFFFF_FFF9, 9, 3);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'h9, "LANE_ENABLE after a write with bits above the lanes");
    wait_headers(headers_accepted + 3);
    lane_change_in_traffic(32'hF, 15, 3);
    wait_drained();
    check_counters("lane enables in mid-traffic");

    // A change from four lanes to lanes 0 and 1 racing a header
    section("lane change racing a header");
    fabric_mode = MODE_BEATS;
    prepare     = 0;
    for (int point = 0; point < 6; point++) begin
      real offset;
      int  racing;

      offset = -3.0 + 5.7 * point;
      racing = workload + 80 + (point % 8);
      for (int lane = next_lane; lane != 2; lane = lane_after(lane, active_mask)) begin
        append_record_items(workload + 88 + prepare % 8);
        prepare++;
      end
      wait_drained();
      if (next_lane != 2)
        fail($sformatf("bench: next lane %0d before the race", next_lane));
      fork
        begin
          if (offset < 0.0)
            #(-offset);
          lane_enable_write(32'h3);
        end
        begin
          if (offset >= 0.0) begin
            while (!reg_busy)
              @(posedge reg_clk);
            #(offset);
          end
          append_record_items(racing);
        end
      join
      wait_drained();
      wait_enable_applied(3);
      append_record_items(workload + 88 + prepare % 8);
      prepare++;
      wait_drained();
      lane_enable_write(32'hF);
      wait_enable_applied(15);
    end
    $display("lane-enable race: %0d headers took the old set, %0d the new set", race_old_count, race_new_count);
    check_counters("lane-enable race");

    // The luma of four tiles leaves while the chroma of the first waits for
    // its last two beats. Each tile is counted once, and a change of the
    // enables then takes effect.
    section("lane 1 alone with the first chroma held short of its end");
    lane_enable_write(32'h2);
    wait_enable_applied(2);
    done             = tiles_done;
    start            = luma_done_count[1];
    fabric_mode      = MODE_TILES;
    header_lookahead = 16;
    ready_mode       = READY_ALWAYS;
    hold_chroma_tail = AHEAD_HELD_BEATS;
    for (int i = 0; i < AHEAD_TILES; i++)
      tile_work.push_back(worst + i);
    wait_headers(headers_accepted + AHEAD_TILES);
    while (luma_done_count[1] - start < AHEAD_LUMA_TILES && core_cycle - progress_cycle < AHEAD_QUIET_CYCLES)
      @(posedge core_clk);
    if (luma_done_count[1] - start < AHEAD_LUMA_TILES)
      fail($sformatf("lane 1: luma of %0d tiles left with the chroma of the first held, so the case did not arise",
                     luma_done_count[1] - start));
    else
      note($sformatf("lane 1: luma of %0d tiles left with the chroma of the first %0d beats short of its end",
                     luma_done_count[1] - start, AHEAD_HELD_BEATS));
    hold_chroma_tail = 0;
    wait_drained();
    if (tiles_done != done + AHEAD_TILES)
      fail($sformatf("%0d of %0d tiles completed on lane 1 with luma ahead", tiles_done - done, AHEAD_TILES));
    reg_expect(ADDRESS_STATUS, 32'h0000_0100, 32'h0, "STATUS.busy with no tile outstanding after luma ran ahead");
    check_counters("lane 1 alone with luma ahead of chroma");
    lane_enable_write(32'hD);
    wait_enable_applied(13);
    for (int i = 48; i < 51; i++)
      tile_work.push_back(workload + i);
    wait_drained();
    lane_enable_write(32'hF);
    wait_enable_applied(15);
    check_counters("lanes 0, 2 and 3 after luma ran ahead");
  endtask

  // ----------------------------------------------------------------------------
  // Run: registers
  // ----------------------------------------------------------------------------
  task automatic run_registers();
    logic [11:0] mapped[$];
    logic [31:0] value;
    int          workload;
    int          count;
    int          id;
    int          stray;
    bit          early_zero;
    bit          late_one;
    int          outcomes[2];

    workload = load_records("workload", count);
    power_up(100.0);
    fabric_mode = MODE_BEATS;
    ready_mode  = READY_RANDOM;
    ready_percent = 80;

    // Reset values
    reg_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'hF, "LANE_ENABLE reset value");
    reg_expect(ADDRESS_STATUS, 32'h0000_01F1, 32'h0000_00F0, "STATUS reset value");
    reg_expect(ADDRESS_FORMAT, 32'hFFFF_FFFF, FORMAT_VALUE, "FORMAT");
    reg_expect(ADDRESS_ERR_LENGTH, 32'h0000_FFFF, 0, "ERR_LENGTH reset value");
    reg_expect(ADDRESS_ERR_PROTOCOL, 32'h0000_FFFF, 0, "ERR_PROTOCOL reset value");
    reg_expect(ADDRESS_TILES_DONE, 32'hFFFF_FFFF, 0, "TILES_DONE reset value");

    // Other addresses read zero, including every alias of a register
    mapped = '{ADDRESS_ID, ADDRESS_LANE_ENABLE, ADDRESS_STATUS, ADDRESS_FORMAT,
               ADDRESS_ERR_LENGTH, ADDRESS_ERR_PROTOCOL, ADDRESS_TILES_DONE};
    foreach (mapped[i])
      for (int b = 5; b < 12; b++)
        reg_expect(mapped[i] | 12'(1 << b), 32'hFFFF_FFFF, 0, "alias of a register");
    reg_expect(12'h01C, 32'hFFFF_FFFF, 0, "address 01C");
    reg_expect(12'h020, 32'hFFFF_FFFF, 0, "address 020");
    reg_expect(12'hFFC, 32'hFFFF_FFFF, 0, "address FFC");

    // Writes to read-only and unmapped addresses change nothing
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDRESS_FORMAT, 32'h0000_0000);
    reg_write(ADDRESS_TILES_DONE, 32'h1234_5678);
    reg_write(12'h01C, 32'h0000_0001);
    reg_write(ADDRESS_LANE_ENABLE | 12'h800, 32'h0000_0001);
    reg_write(ADDRESS_LANE_ENABLE | 12'h040, 32'h0000_0002);
    reg_expect(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after writes");
    reg_expect(ADDRESS_FORMAT, 32'hFFFF_FFFF, FORMAT_VALUE, "FORMAT after writes");
    reg_expect(ADDRESS_TILES_DONE, 32'hFFFF_FFFF, 0, "TILES_DONE after a write");
    reg_expect(12'h01C, 32'hFFFF_FFFF, 0, "address 01C after a write");
    check_counters("writes to read-only and unmapped addresses");

    // Lane enables with no tile outstanding
    section("lane enables");
    lane_enable_write(32'h5);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'h5, "LANE_ENABLE written 5");
    wait_enable_applied(5);
    for (int i = 0; i < 4; i++)
      append_record_items(workload + i);
    wait_drained();
    lane_enable_write(32'h0);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'h5, "LANE_ENABLE after a write of zero");
    lane_enable_write(32'hFFFF_FFFA);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'hA, "LANE_ENABLE written FFFFFFFA");
    wait_enable_applied(10);

    // Pending change, replaced while pending, and the busy bit
    append_record_items(workload + 4);
    append_record_items(workload + 5);
    wait_headers(headers_accepted + 1);
    reg_expect(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS.busy with a tile outstanding");
    lane_enable_write(32'h3);
    reg_expect(ADDRESS_STATUS, 32'h0000_01F1, 32'h0000_01A1, "STATUS with a change pending");
    lane_enable_write(32'hC);
    reg_expect(ADDRESS_LANE_ENABLE, 32'h0000_000F, 32'hC, "LANE_ENABLE written while a change is pending");
    wait_drained();
    wait_enable_applied(12);
    for (int i = 6; i < 9; i++)
      append_record_items(workload + i);
    wait_drained();
    lane_enable_write(32'hF);
    wait_enable_applied(15);
    check_counters("lane enables");

    // Error counters and their clears
    section("error counters");
    id = load_case("truncated");
    append_case_items(id);
    wait_drained();
    check_counters("truncated case");
    id = load_case("stray_payload");
    append_case_items(id);
    wait_drained();
    check_counters("stray payload case");
    reg_write(ADDRESS_ERR_LENGTH, 32'h0000_0000);
    predicted_length_errors = 0;
    check_counters("ERR_LENGTH cleared by a write of zero");
    reg_write(ADDRESS_ERR_PROTOCOL, 32'hFFFF_FFFF);
    predicted_protocol_errors = 0;
    check_counters("ERR_PROTOCOL cleared by a write of ones");

    // A protocol error placed across a clear of ERR_PROTOCOL
    section("error against clear");
    stray      = stray_word(127, 1'b0);
    early_zero = 1;
    late_one   = 1;
    outcomes   = '{0, 0};
    for (int point = 0; point < 20; point++) begin
      real offset;

      offset = -14.0 + 2.7 * point;
      fork
        begin
          if (offset < 0.0)
            #(-offset);
          reg_write(ADDRESS_ERR_PROTOCOL, $urandom);
        end
        begin
          if (offset >= 0.0) begin
            while (!reg_busy)
              @(posedge reg_clk);
            #(offset);
          end
          append_word_item(stray);
        end
      join
      wait_drained(30);
      reg_read(ADDRESS_ERR_PROTOCOL, value);
      if (value[15:0] > 1)
        fail($sformatf("ERR_PROTOCOL %0d after one error met a clear", value[15:0]));
      else
        outcomes[value[0]]++;
      if (point == 0 && value[15:0] != 0)
        early_zero = 0;
      if (point == 19 && value[15:0] != 1)
        late_one = 0;
      reg_write(ADDRESS_ERR_PROTOCOL, 0);
      predicted_protocol_errors = 0;
    end
    if (!early_zero || !late_one)
      fail("an error well before a clear must be cleared and one well after it must be counted");
    $display("error against clear: %0d points read 0, %0d read 1", outcomes[0], outcomes[1]);
    check_counters("errors against clears");

    // ERR_PROTOCOL saturates at 65,535
    section("error counter saturation");
    for (int i = 0; i < 65534; i++)
      append_word_item(stray);
    wait_drained(30);
    check_counters("65,534 protocol errors");
    for (int i = 0; i < 3; i++)
      append_word_item(stray);
    wait_drained(30);
    check_counters("65,537 protocol errors");
    reg_write(ADDRESS_ERR_PROTOCOL, 0);
    predicted_protocol_errors = 0;
    check_counters("ERR_PROTOCOL cleared after saturation");
  endtask

  // ----------------------------------------------------------------------------
  // Run: mixed fabric and sink behaviour
  // ----------------------------------------------------------------------------
  task automatic run_mixed();
    int workload;
    int worst;
    int count;
    int total;

    workload = load_records("workload", count);
    worst    = load_records("worst", count);
    power_up(100.0);
    total = 0;

    // Fabric with gaps, flag taken one edge late, bursty sink
    section("fabric with gaps");
    fabric_mode      = MODE_TILES;
    space_lag        = 1;
    idle_percent     = 30;
    header_lookahead = 12;
    ready_mode       = READY_BURSTS;
    foreach (names_content[n]) begin
      int first;

      first = load_records(names_content[n], count);
      for (int i = 0; i < count; i++)
        tile_work.push_back(first + i);
      total += count;
    end
    for (int i = 48; i < 60; i++)
      tile_work.push_back(workload + i);
    total += 12;
    wait_drained();

    // Lanes 0 and 2, fabric in canonical order
    section("lanes 0 and 2 in canonical order");
    lane_enable_write(32'h5);
    wait_enable_applied(5);
    fabric_mode   = MODE_BEATS;
    idle_percent  = 10;
    ready_mode    = READY_RANDOM;
    ready_percent = 75;
    for (int i = 60; i < 66; i++)
      append_record_items(workload + i);
    for (int i = 0; i < 3; i++)
      append_record_items(worst + i);
    total += 9;
    wait_drained();
    lane_enable_write(32'hF);
    wait_enable_applied(15);

    // Flag taken two edges late, luma first
    section("luma first");
    fabric_mode  = MODE_TILES;
    space_lag    = 2;
    idle_percent = 0;
    luma_first   = 1'b1;
    for (int i = 66; i < 76; i++)
      tile_work.push_back(workload + i);
    total += 10;
    wait_drained();

    // Chroma substreams of length zero between long ones on lane 3. Each
    // reads as zeros, and the tile behind it starts at its own first word.
    section("chroma substreams without words on lane 3");
    lane_enable_write(32'h8);
    wait_enable_applied(8);
    luma_first = 1'b0;
    space_lag  = 3;
    for (int i = 76; i < 79; i++) begin
      tile_work.push_back(workload + i);
      tile_work.push_back(flat_record(110 + i - 76, 1, 0, 1, 1));
    end
    tile_work.push_back(workload + 79);
    total += 7;
    wait_drained();
    lane_enable_write(32'hF);
    wait_enable_applied(15);
    if (tiles_done != total)
      fail($sformatf("%0d of %0d tiles completed", tiles_done, total));
    check_counters("mixed fabric and sink");
  endtask

  // ----------------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------------
  initial begin
    real core_high;
    real fabric_high;
    real reg_high;

    core_clk     = 1'b0;
    fabric_clk   = 1'b0;
    reg_clk      = 1'b0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    reg_rst_n    = 1'b0;
    armed        = 1'b0;
    cmp_valid    = 1'b0;
    cmp_data     = '0;
    cmp_tile     = '0;
    cmp_header   = 1'b0;
    cmp_chroma   = 1'b0;
    cmp_last     = 1'b0;
    pix_ready    = 1'b1;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    for (int i = 0; i < 3; i++) begin
      space_history[i] = '0;
      core_stage[i]    = 1'b0;
      fabric_stage[i]  = 1'b0;
    end
    for (int fifo = 0; fifo < FIFOS; fifo++) begin
      fifo_accepted[fifo]          = 0;
      fifo_accepted_previous[fifo] = 0;
      room_allowance[fifo]         = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_open[slot][0] = 1'b0;
      slot_open[slot][1] = 1'b0;
      slot_busy[slot]    = 1'b0;
      slot_entry[slot]   = -1;
      slot_lane[slot]    = 0;
    end
    for (int send = 0; send < SENDS_MAX; send++)
      send_active[send] = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      luma_done_count[lane] = 0;
    for (int phase = 0; phase < 6; phase++)
      handshake_phase_hits[phase] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("time_limit_ns=%f", time_limit_ns));
    void'($urandom(seed));
    fabric_phase = random_ns(0.05, 0.95);
    reg_phase    = random_ns(0.05, 4.95);
    $display("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns, reg_clk %0.3f ns, phases %0.3f %0.3f ns",
             test_name, seed, core_period, fabric_period, reg_period, fabric_phase, reg_phase);

    core_high   = real'(int'(core_period * 500.0)) / 1000.0;
    fabric_high = fabric_period / 2.0;
    reg_high    = reg_period / 2.0;
    fork
      forever begin
        #(core_period - core_high);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
      end
      begin
        #(fabric_phase);
        forever begin
          fabric_clk = 1'b1;
          #(fabric_high);
          fabric_clk = 1'b0;
          #(fabric_period - fabric_high);
        end
      end
      begin
        #(reg_phase);
        forever begin
          reg_clk = 1'b1;
          #(reg_high);
          reg_clk = 1'b0;
          #(reg_period - reg_high);
        end
      end
      begin
        #(time_limit_ns);
        fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, time_limit_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     run_throughput("workload", "tile_cycles");
      "worst":        run_throughput("worst", "worst_tile_cycles");
      "ignore_space": run_ignore_space();
      "content":      run_content();
      "errors":       run_errors();
      "stall":        run_stall();
      "resets_mid":   run_resets_mid();
      "resets_min":   run_resets_minimum();
      "lanes":        run_lanes();
      "registers":    run_registers();
      "mixed":        run_mixed();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained(500);
    finish_run();
  end

endmodule
