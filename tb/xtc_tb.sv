// Top-level testbench of xtc_top: plays the model's vectors and checks every output in every cycle
`timescale 1ns/1ps

module xtc_tb;
  import xtc_pkg::*;

  // ports
  logic                     clk;
  logic                     rst_n;
  logic                     cfg_clk;
  logic                     cfg_rst_n;
  logic                     in_valid;
  logic [VECTOR_BITS-1:0]   in_data;
  logic                     out_valid;
  logic [VECTOR_BITS-1:0]   out_data;
  logic                     fb_valid;
  logic [FEEDBACK_BITS-1:0] fb_data;
  logic [VECTOR_BITS-1:0]   rx_in;
  logic [VECTOR_BITS-1:0]   rx_out;
  logic                     reg_req;
  logic                     reg_we;
  logic [9:0]               reg_addr;
  logic [31:0]              reg_wdata;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic                     scan_en;
  logic                     test_mode;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  xtc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .fb_valid  (fb_valid),
    .fb_data   (fb_data),
    .rx_in     (rx_in),
    .rx_out    (rx_out),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // vector streams
  localparam int CLK_IN  = 0;
  localparam int CFG_IN  = 1;
  localparam int CLK_OUT = 2;
  localparam int CFG_OUT = 3;
  localparam int NOSWAP  = 4;
  localparam int STREAMS = 5;

  // signal slots: inputs, expected outputs, then the no-swap outputs
  localparam int S_RST_N     = 0;
  localparam int S_IN_VALID  = 1;
  localparam int S_IN_DATA   = 2;
  localparam int S_FB_VALID  = 3;
  localparam int S_FB_DATA   = 4;
  localparam int S_RX_IN     = 5;
  localparam int S_CFG_RST_N = 6;
  localparam int S_REG_REQ   = 7;
  localparam int S_REG_WE    = 8;
  localparam int S_REG_ADDR  = 9;
  localparam int S_REG_WDATA = 10;
  localparam int S_OUT_VALID = 11;
  localparam int S_OUT_DATA  = 12;
  localparam int S_RX_OUT    = 13;
  localparam int S_REG_ACK   = 14;
  localparam int S_REG_RDATA = 15;
  localparam int S_NOSWAP    = 16;
  localparam int SLOTS       = 19;

  localparam int MAX_MISMATCHES = 10;
  localparam logic [9:0] PASS_CYCLES_ADDRESS = 10'h006;

  // run settings
  string  case_dir;
  real    period_ns;
  longint period_ps;
  longint clk_high_ps;
  longint clk_cycles;
  longint cfg_cycles;
  longint run_value [string];

  // stream state
  int           token_first   [4];
  int           token_length  [4];
  int           stream_fd     [STREAMS];
  string        stream_path   [STREAMS];
  int           stream_line   [STREAMS];
  bit           stream_ready  [STREAMS];
  longint       record_cycle  [STREAMS];
  int           record_slot   [STREAMS];
  bit           record_care   [STREAMS];
  logic [511:0] record_value  [STREAMS];

  // expected values
  string        slot_name     [SLOTS];
  int           slot_width    [SLOTS];
  bit           slot_given    [SLOTS];
  bit           expect_care   [SLOTS];
  logic [511:0] expect_value  [SLOTS];

  // progress and figures
  int     mismatches;
  bit     stopping;
  bit     clk_done;
  bit     cfg_done;
  longint first_out_cycle;
  longint first_in_cycle;
  int     reset_high_cycles;
  longint window_start;
  longint window_end;
  longint window_valid_count;
  bit     swap_seen;
  bit     pass_cycles_read;
  longint swap_out_cycle;
  logic   previous_req;
  logic   previous_ack;
  logic   request_we;
  logic   [9:0] request_addr;

  // $finish lets the current time step run on, so later checks are muted.
  task automatic finish_fail();
    if (!stopping) begin
      $display("BENCH FAIL");
    end
    stopping = 1;
    $finish;
  endtask

  task automatic setup_error(string message);
    $error("%s", message);
    finish_fail();
  endtask

  task automatic count_mismatch();
    mismatches++;
    if (mismatches >= MAX_MISMATCHES) begin
      $display("stopping after %0d mismatches", mismatches);
      finish_fail();
    end
  endtask

  function automatic string trimmed(string text);
    if (text.len() > 0 && text[text.len() - 1] == "\n") return text.substr(0, text.len() - 2);
    return text;
  endfunction

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == 8'd13;
  endfunction

  // Splits a line at white space into at most four tokens, the fourth only to
  // show that something follows. Returns the count.
  function automatic int split(string line);
    int count;
    int position;
    int length;

    count = 0;
    position = 0;
    length = line.len();
    while (count < 4) begin
      while (position < length && is_space(line[position])) begin
        position++;
      end
      if (position >= length) break;
      token_first[count] = position;
      while (position < length && !is_space(line[position])) begin
        position++;
      end
      token_length[count] = position - token_first[count];
      count++;
    end
    return count;
  endfunction

  function automatic bit parse_decimal(string text, int first, int length, output longint value);
    byte character;

    value = 0;
    if (length < 1 || length > 12) return 0;
    for (int i = first; i < first + length; i++) begin
      character = text[i];
      if (character < "0" || character > "9") return 0;
      value = value * 10 + longint'(character[3:0]);
    end
    return 1;
  endfunction

  // Hand-written, because $sscanf with %h dominated the run time on 512-bit values
  function automatic bit parse_hex(string text, int first, int length, output logic [511:0] value);
    byte character;
    logic [3:0] digit;

    value = '0;
    if (length < 1 || length > 128) return 0;
    for (int i = 0; i < length; i++) begin
      character = text[first + i];
      if (character >= "0" && character <= "9") begin
        digit = character[3:0];
      end else if ((character >= "a" && character <= "f") || (character >= "A" && character <= "F")) begin
        digit = character[3:0] + 4'd9;
      end else begin
        return 0;
      end
      value[4 * (length - 1 - i) +: 4] = digit;
    end
    return 1;
  endfunction

  function automatic int find_slot(int stream, string name);
    int first;
    int last;
    case (stream)
      CLK_IN:  begin first = S_RST_N;     last = S_RX_IN;     end
      CFG_IN:  begin first = S_CFG_RST_N; last = S_REG_WDATA; end
      CLK_OUT: begin first = S_OUT_VALID; last = S_RX_OUT;    end
      CFG_OUT: begin first = S_REG_ACK;   last = S_REG_RDATA; end
      default: begin first = S_NOSWAP;    last = S_NOSWAP + 2; end
    endcase
    for (int slot = first; slot <= last; slot++) begin
      if (slot_name[slot] == name) return slot;
    end
    return -1;
  endfunction

  task automatic name_slots();
    slot_name[S_RST_N]     = "rst_n";      slot_width[S_RST_N]     = 1;
    slot_name[S_IN_VALID]  = "in_valid";   slot_width[S_IN_VALID]  = 1;
    slot_name[S_IN_DATA]   = "in_data";    slot_width[S_IN_DATA]   = VECTOR_BITS;
    slot_name[S_FB_VALID]  = "fb_valid";   slot_width[S_FB_VALID]  = 1;
    slot_name[S_FB_DATA]   = "fb_data";    slot_width[S_FB_DATA]   = FEEDBACK_BITS;
    slot_name[S_RX_IN]     = "rx_in";      slot_width[S_RX_IN]     = VECTOR_BITS;
    slot_name[S_CFG_RST_N] = "cfg_rst_n";  slot_width[S_CFG_RST_N] = 1;
    slot_name[S_REG_REQ]   = "reg_req";    slot_width[S_REG_REQ]   = 1;
    slot_name[S_REG_WE]    = "reg_we";     slot_width[S_REG_WE]    = 1;
    slot_name[S_REG_ADDR]  = "reg_addr";   slot_width[S_REG_ADDR]  = 10;
    slot_name[S_REG_WDATA] = "reg_wdata";  slot_width[S_REG_WDATA] = 32;
    slot_name[S_OUT_VALID] = "out_valid";  slot_width[S_OUT_VALID] = 1;
    slot_name[S_OUT_DATA]  = "out_data";   slot_width[S_OUT_DATA]  = VECTOR_BITS;
    slot_name[S_RX_OUT]    = "rx_out";     slot_width[S_RX_OUT]    = VECTOR_BITS;
    slot_name[S_REG_ACK]   = "reg_ack";    slot_width[S_REG_ACK]   = 1;
    slot_name[S_REG_RDATA] = "reg_rdata";  slot_width[S_REG_RDATA] = 32;
    for (int i = 0; i < 3; i++) begin
      slot_name[S_NOSWAP + i]  = slot_name[S_OUT_VALID + i];
      slot_width[S_NOSWAP + i] = slot_width[S_OUT_VALID + i];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_given[slot]   = 0;
      expect_care[slot]  = 0;
      expect_value[slot] = '0;
    end
  endtask

  function automatic string location(int stream);
    return $sformatf("%s line %0d", stream_path[stream], stream_line[stream]);
  endfunction

  task automatic open_stream(int stream, string file, bit required);
    stream_path[stream]  = {case_dir, "/", file};
    stream_line[stream]  = 0;
    stream_ready[stream] = 0;
    record_cycle[stream] = 0;
    stream_fd[stream]    = $fopen(stream_path[stream], "r");
    if (stream_fd[stream] == 0 && required) begin
      setup_error($sformatf("cannot open %s", stream_path[stream]));
    end
  endtask

  // Reads the next record of a stream into its lookahead. Every line that is not a
  // comment or blank must parse, so a damaged file can never pass by being skipped.
  task automatic read_record(int stream);
    string  line;
    string  name;
    int     tokens;
    int     slot;
    bit     good;
    longint cycle;
    logic [511:0] value;

    stream_ready[stream] = 0;
    if (stream_fd[stream] == 0) return;
    while ($fgets(line, stream_fd[stream]) > 0) begin
      stream_line[stream]++;
      tokens = split(line);
      if (tokens == 0 || line[token_first[0]] == "#") continue;

      if (tokens != 3 || !parse_decimal(line, token_first[0], token_length[0], cycle)) begin
        setup_error($sformatf("%s: cannot parse '%s'", location(stream), trimmed(line)));
        return;
      end
      name = line.substr(token_first[1], token_first[1] + token_length[1] - 1);
      slot = find_slot(stream, name);
      if (slot < 0) begin
        setup_error($sformatf("%s: unknown signal '%s'", location(stream), name));
        return;
      end
      if (cycle < record_cycle[stream]) begin
        setup_error($sformatf("%s: cycle %0d is out of order", location(stream), cycle));
        return;
      end

      record_cycle[stream] = cycle;
      record_slot[stream]  = slot;
      record_care[stream]  = 1;
      record_value[stream] = '0;
      if (token_length[2] == 1 && line[token_first[2]] == "-" && slot >= S_OUT_VALID) begin
        record_care[stream] = 0;
      end else begin
        good = parse_hex(line, token_first[2], token_length[2], value);
        if (!good || (value >> slot_width[slot]) != 0) begin
          setup_error($sformatf("%s: bad value for %s", location(stream), name));
          return;
        end
        record_value[stream] = value;
      end
      stream_ready[stream] = 1;
      return;
    end
  endtask

  task automatic drive(int slot, logic [511:0] value);
    case (slot)
      S_RST_N:     rst_n     = value[0];
      S_IN_VALID:  in_valid  = value[0];
      S_IN_DATA:   in_data   = value[VECTOR_BITS-1:0];
      S_FB_VALID:  fb_valid  = value[0];
      S_FB_DATA:   fb_data   = value[FEEDBACK_BITS-1:0];
      S_RX_IN:     rx_in     = value[VECTOR_BITS-1:0];
      S_CFG_RST_N: cfg_rst_n = value[0];
      S_REG_REQ:   reg_req   = value[0];
      S_REG_WE:    reg_we    = value[0];
      S_REG_ADDR:  reg_addr  = value[9:0];
      S_REG_WDATA: reg_wdata = value[31:0];
      default: begin
        expect_value[slot] = value;
      end
    endcase
  endtask

  // apply every record of this cycle
  task automatic play(int stream, longint cycle);
    while (stream_ready[stream] && record_cycle[stream] == cycle) begin
      drive(record_slot[stream], record_value[stream]);
      expect_care[record_slot[stream]] = record_care[stream];
      slot_given[record_slot[stream]]  = 1;
      read_record(stream);
    end
  endtask

  task automatic require_given(int first, int last, string file);
    for (int slot = first; slot <= last; slot++) begin
      if (!slot_given[slot]) begin
        setup_error($sformatf("%s gives no cycle-0 value for %s", file, slot_name[slot]));
      end
    end
  endtask

  // The first differing 16-bit word of a bus is named too, as word 8s + p is
  // subcarrier s, phase p of a vector.
  task automatic compare(string domain, longint cycle, int slot, logic [511:0] actual);
    int word;

    if (stopping || !expect_care[slot]) return;
    if (!$isunknown(actual) && actual === expect_value[slot]) return;
    word = 0;
    while (word < 31 && actual[16 * word +: 16] === expect_value[slot][16 * word +: 16]) begin
      word++;
    end
    if (slot_width[slot] > 32) begin
      $error("%s cycle %0d %s word %0d: expected %0h, got %0h",
             domain, cycle, slot_name[slot], word, expect_value[slot], actual);
    end else begin
      $error("%s cycle %0d %s: expected %0h, got %0h",
             domain, cycle, slot_name[slot], expect_value[slot], actual);
    end
    count_mismatch();
  endtask

  task automatic check_clk(longint cycle);
    logic [511:0] noswap_data;

    play(CLK_OUT, cycle);
    play(NOSWAP, cycle);
    if (cycle == 0) begin
      require_given(S_OUT_VALID, S_RX_OUT, "clk_out.txt");
    end
    compare("clk", cycle, S_OUT_VALID, 512'(out_valid));
    compare("clk", cycle, S_OUT_DATA, 512'(out_data));
    compare("clk", cycle, S_RX_OUT, 512'(rx_out));
    if (out_valid !== 1'b1) return;

    // workload figures
    if (first_out_cycle < 0) begin
      first_out_cycle = cycle;
    end
    if (cycle >= window_start && cycle < window_end) begin
      window_valid_count++;
    end

    // Track the swap against the no-swap stream. After the first vector that differs,
    // a vector equal to the no-swap stream is only allowed where the expected stream
    // agrees (a swap back, or samples that both tap sets map alike).
    if (stream_fd[NOSWAP] == 0 || !expect_care[S_NOSWAP + 1]) return;
    noswap_data = expect_value[S_NOSWAP + 1];
    if (!swap_seen && out_data !== noswap_data) begin
      swap_seen      = 1;
      swap_out_cycle = cycle;
    end else if (swap_seen && out_data === noswap_data &&
                 !(expect_care[S_OUT_DATA] && expect_value[S_OUT_DATA] === out_data)) begin
      $error("clk cycle %0d out_data: swap is not one clean switch, vector equals the no-swap stream",
             cycle);
      count_mismatch();
    end
  endtask

  task automatic check_cfg(longint cycle);
    play(CFG_OUT, cycle);
    if (cycle == 0) begin
      require_given(S_REG_ACK, S_REG_RDATA, "cfg_out.txt");
    end
    compare("cfg", cycle, S_REG_ACK, 512'(reg_ack));
    compare("cfg", cycle, S_REG_RDATA, 512'(reg_rdata));

    if (reg_ack === 1'b1 && previous_ack !== 1'b1 && request_we === 1'b0 &&
        request_addr === PASS_CYCLES_ADDRESS) begin
      // PASS_CYCLES reads 0 until the first pass ends, which is no figure
      if (reg_rdata != 0) begin
        $display("FIGURE lms_cycles_per_tap %0.1f", real'(reg_rdata) / (4 * TAPS));
      end
      if (run_value.exists("pass_cycles_ack_cfg_cycle") &&
          cycle == run_value["pass_cycles_ack_cfg_cycle"]) begin
        pass_cycles_read = 1;
      end
    end
    previous_ack = reg_ack;
  endtask

  // Without first_in_cycle in run.txt, the first input vector is the first one
  // presented with rst_n high in its own cycle and the two before it.
  task automatic track_input(longint cycle);
    reset_high_cycles = rst_n === 1'b1 ? reset_high_cycles + 1 : 0;
    if (first_in_cycle < 0 && in_valid === 1'b1 && reset_high_cycles >= 3) begin
      first_in_cycle = cycle;
    end
  endtask

  // remember the address of each request as it is raised
  task automatic track_request();
    if (reg_req === 1'b1 && previous_req !== 1'b1) begin
      request_we   = reg_we;
      request_addr = reg_addr;
    end
    previous_req = reg_req;
  endtask

  task automatic read_run_file();
    string  path;
    string  line;
    int     fd;
    int     line_number;
    int     tokens;
    bit     good;
    longint value;

    path = {case_dir, "/run.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      setup_error($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      tokens = split(line);
      if (tokens == 0 || line[token_first[0]] == "#") continue;
      good = tokens == 2 && parse_decimal(line, token_first[1], token_length[1], value);
      if (!good) begin
        setup_error($sformatf("%s line %0d: cannot parse '%s'", path, line_number, trimmed(line)));
        return;
      end
      run_value[line.substr(token_first[0], token_first[0] + token_length[0] - 1)] = value;
    end
    $fclose(fd);

    if (!run_value.exists("clk_cycles") || !run_value.exists("cfg_cycles") ||
        run_value["clk_cycles"] == 0 || run_value["cfg_cycles"] == 0) begin
      setup_error($sformatf("%s must give clk_cycles and cfg_cycles", path));
      return;
    end
    clk_cycles = run_value["clk_cycles"];
    cfg_cycles = run_value["cfg_cycles"];
    if (run_value.exists("window_start") && run_value.exists("window_end")) begin
      window_start = run_value["window_start"];
      window_end   = run_value["window_end"];
    end
  endtask

  // Both clocks keep running until the later domain has finished its checks, as the
  // model's free-running clocks do, so the last cycles of the shorter domain still
  // see the other clock's edges.
  task automatic run_clk();
    longint cycle;
    cycle = 0;
    forever begin
      #(clk_high_ps * 1ps) clk = 1'b1;
      #((period_ps - clk_high_ps) * 1ps) clk = 1'b0;
      if (cycle < clk_cycles) begin
        check_clk(cycle);
        play(CLK_IN, cycle);
        track_input(cycle);
      end
      cycle++;
      if (cycle >= clk_cycles) clk_done = 1;
    end
  endtask

  task automatic run_cfg_clk();
    longint cycle;
    cycle = 0;
    #(1100ps);
    forever begin
      cfg_clk = 1'b1;
      #(2000ps) cfg_clk = 1'b0;
      if (cycle < cfg_cycles) begin
        check_cfg(cycle);
        play(CFG_IN, cycle);
        track_request();
      end
      cycle++;
      if (cycle >= cfg_cycles) cfg_done = 1;
      #(2000ps);
    end
  endtask

  task automatic watchdog();
    longint limit_ps;
    limit_ps = (clk_cycles + 64) * period_ps;
    if ((cfg_cycles + 16) * 4000 > limit_ps) begin
      limit_ps = (cfg_cycles + 16) * 4000;
    end
    #(limit_ps * 1ps);
    $error("watchdog: the run did not finish by %0d ps", limit_ps);
    finish_fail();
  endtask

  task automatic print_figures();
    longint latency;
    longint window;
    longint action_cycle;
    longint level_ps;
    real    rate;

    latency = 0;
    if (window_end >= 0) begin
      window = window_end - window_start;
      if (window <= 0 || window_end > clk_cycles) begin
        setup_error("run.txt gives a bad throughput window");
        return;
      end
      rate = window_valid_count * 8.0 / (window * period_ns);
      $display("FIGURE subcarrier_gsps %0.3f", rate);
    end

    if (run_value.exists("pass_cycles_ack_cfg_cycle") && !pass_cycles_read) begin
      $error("no PASS_CYCLES read acknowledged in cfg cycle %0d", run_value["pass_cycles_ack_cfg_cycle"]);
      mismatches++;
    end

    // latency from the first input vector to the first output vector
    if (run_value.exists("first_in_cycle")) begin
      first_in_cycle = run_value["first_in_cycle"];
    end
    if (run_value.exists("first_in_cycle") || run_value.exists("swap_request_cfg_cycle")) begin
      if (first_in_cycle < 0 || first_out_cycle < 0) begin
        $error("no input or no output vector in the run");
        mismatches++;
        return;
      end
      latency = first_out_cycle - first_in_cycle;
    end
    if (run_value.exists("first_in_cycle")) begin
      $display("FIGURE latency_cycles %0d", latency);
    end

    // The request level rises at cfg_clk edge K + 1, and the second clk edge after
    // that starts the action cycle.
    if (!run_value.exists("swap_request_cfg_cycle")) return;
    if (stream_fd[NOSWAP] == 0) begin
      setup_error("the swap run needs clk_out_noswap.txt");
      return;
    end
    if (!swap_seen) begin
      $error("no output vector differs from the no-swap stream");
      mismatches++;
      return;
    end
    level_ps = 1100 + 4000 * (run_value["swap_request_cfg_cycle"] + 1);
    action_cycle = (level_ps - clk_high_ps) / period_ps + 2;
    $display("FIGURE swap_latency_cycles %0d", swap_out_cycle - latency - action_cycle);
  endtask

  task automatic run_bench();
    string test_name;

    // idle levels
    clk       = 1'b0;
    cfg_clk   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;

    // progress
    mismatches         = 0;
    stopping           = 0;
    clk_done           = 0;
    cfg_done           = 0;
    first_out_cycle    = -1;
    first_in_cycle     = -1;
    reset_high_cycles  = 0;
    window_start       = -1;
    window_end         = -1;
    window_valid_count = 0;
    swap_seen          = 0;
    swap_out_cycle     = 0;
    pass_cycles_read   = 0;
    previous_req       = 1'b0;
    previous_ack       = 1'b0;
    request_we         = 1'b1;
    request_addr       = '0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      setup_error("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.64;
    end
    period_ps   = longint'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    if (period_ps < 2) begin
      setup_error($sformatf("bad clock period %f ns", period_ns));
      return;
    end
    case_dir = {"tests/cases/", test_name};
    $display("run %s, clk period %0d ps", test_name, period_ps);

    // vectors
    name_slots();
    read_run_file();
    open_stream(CLK_IN, "clk_in.txt", 1);
    open_stream(CFG_IN, "cfg_in.txt", 1);
    open_stream(CLK_OUT, "clk_out.txt", 1);
    open_stream(CFG_OUT, "cfg_out.txt", 1);
    open_stream(NOSWAP, "clk_out_noswap.txt", 0);
    for (int stream = 0; stream < STREAMS; stream++) begin
      read_record(stream);
    end
    if (stopping) return;

    // cycle-0 inputs at time 0
    play(CLK_IN, 0);
    play(CFG_IN, 0);
    require_given(S_RST_N, S_RX_IN, "clk_in.txt");
    require_given(S_CFG_RST_N, S_REG_WDATA, "cfg_in.txt");
    if (stopping) return;

    fork
      run_clk();
      run_cfg_clk();
      watchdog();
    join_none
    wait (clk_done && cfg_done);

    // results
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_ready[stream]) begin
        $error("%s line %0d: cycle %0d lies past the end of the run",
               stream_path[stream], stream_line[stream], record_cycle[stream]);
        mismatches++;
      end
    end
    print_figures();
    if (stopping) return;
    if (mismatches != 0) begin
      $display("%0d mismatches", mismatches);
      finish_fail();
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial run_bench();

endmodule
