module alphecca_dpd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_bench_pkg::*;

  localparam int MAX_LINES = 65536;
  localparam int MAX_RESPONSES = 32768;
  localparam int STIM_BITS = 632;
  localparam int EXPECT_BITS = 260;
  localparam int DRAIN_MIN = 64;
  localparam int DRAIN_MAX = 4096;
  localparam int MESSAGE_LIMIT = 40;
  localparam int ERROR_STOP = 2000;
  localparam int LATENCY = 14;
  localparam int RESET_EDGES = 32;

  // design ports
  logic             clk_tx = 1'b0;
  logic             clk_rx = 1'b0;
  logic             rst_tx_n = 1'b0;
  wire              rst_rx_n;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [45:0]      scan_in = '0;
  wire  [45:0]      scan_out;
  logic [3:0][127:0] smp_data = '0;
  logic [3:0]       smp_valid = '0;
  logic [3:0]       hop_strobe = '0;
  logic [3:0][1:0]  hop_profile = '0;
  wire  [3:0][63:0] dac_data;
  logic [63:0]      fb_data = '0;
  logic             fb_valid = 1'b0;
  logic             fb_trigger = 1'b0;
  logic [31:0]      cfg_in_data = '0;
  logic             cfg_in_valid = 1'b0;
  wire              cfg_in_ready;
  wire  [31:0]      cfg_out_data;
  wire              cfg_out_valid;
  logic             cfg_out_ready = 1'b1;
  wire  [511:0]     rxp_in_data;
  wire              rxp_in_valid;
  wire  [511:0]     rxp_out_data;
  wire              rxp_out_valid;

  alphecca_dpd dut (
    .clk_tx(clk_tx),
    .clk_rx(clk_rx),
    .rst_tx_n(rst_tx_n),
    .rst_rx_n(rst_rx_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp0_data(smp_data[0]),
    .smp1_data(smp_data[1]),
    .smp2_data(smp_data[2]),
    .smp3_data(smp_data[3]),
    .smp0_valid(smp_valid[0]),
    .smp1_valid(smp_valid[1]),
    .smp2_valid(smp_valid[2]),
    .smp3_valid(smp_valid[3]),
    .hop0_strobe(hop_strobe[0]),
    .hop1_strobe(hop_strobe[1]),
    .hop2_strobe(hop_strobe[2]),
    .hop3_strobe(hop_strobe[3]),
    .hop0_profile(hop_profile[0]),
    .hop1_profile(hop_profile[1]),
    .hop2_profile(hop_profile[2]),
    .hop3_profile(hop_profile[3]),
    .dac0_data(dac_data[0]),
    .dac1_data(dac_data[1]),
    .dac2_data(dac_data[2]),
    .dac3_data(dac_data[3]),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .fb_trigger(fb_trigger),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .rxp_in_data(rxp_in_data),
    .rxp_in_valid(rxp_in_valid),
    .rxp_out_data(rxp_out_data),
    .rxp_out_valid(rxp_out_valid)
  );

  // receive side
  int rx_reset_requests = 0;
  int rx_reset_length = 4;
  int rx_errors;
  int rx_words_checked;
  int rx_resets_applied;

  passthrough_checker u_passthrough (
    .clk_rx(clk_rx),
    .reset_requests(rx_reset_requests),
    .test_mode(test_mode),
    .reset_length(rx_reset_length),
    .rst_rx_n(rst_rx_n),
    .rxp_in_valid(rxp_in_valid),
    .rxp_in_data(rxp_in_data),
    .rxp_out_valid(rxp_out_valid),
    .rxp_out_data(rxp_out_data),
    .error_count(rx_errors),
    .words_checked(rx_words_checked),
    .resets_applied(rx_resets_applied)
  );

  // case data
  logic [STIM_BITS-1:0]   stim [MAX_LINES];
  logic [EXPECT_BITS-1:0] expect_line [MAX_LINES];
  logic [35:0]            response [MAX_RESPONSES];
  bit                     must_accept [MAX_LINES];
  int                     responses_due [MAX_LINES];
  bit                     rx_reset_at [MAX_LINES];
  int                     rx_reset_cycles [MAX_LINES];
  string info [string];
  string test_name;
  int line_count = 0;
  int response_count = 0;
  bit queued = 1'b0;
  bit backpressure = 1'b0;
  bit figures = 1'b0;
  logic [63:0] ready_state = 64'd1;
  bit ready_level = 1'b1;
  int ready_left = 0;
  real tx_period_ns = 0.709;
  real rx_period_ns = 0.833;

  // run state
  int errors = 0;
  int edge_index = 0;
  int lines_checked = 0;
  int lines_skipped = 0;
  int responses_seen = 0;
  logic [STIM_BITS-1:0] idle_line = '0;
  logic [31:0] cfg_queue [$];
  logic [31:0] offered_data = '0;
  bit offered = 1'b0;
  bit ready_low_check = 1'b0;

  // reset tracking, edges sampled at clk_tx
  int low_run = 0;
  int fall_edge = 0;
  int first_fall_edge = -1;
  int release_edge = -1;
  int first_release_edge = -1;
  bit reset_acted = 1'b0;

  // response stream
  bit stalled_before = 1'b0;
  int stalled_edges = 0;
  int refused_edges = 0;
  int deepest_queue = 0;
  logic [31:0] stalled_word = '0;

  // packet labels for messages and figures
  typedef struct {
    bit is_data;
    int target;
    int address;
    int issued;
  } label_t;
  label_t labels [$];
  int parse_left = 0;
  logic [31:0] parse_header = '0;
  int arm_edge = -1;
  int trigger_line = -1;
  int ring_words_read = 0;
  int ring_older_words = 0;
  logic [31:0] est_status = '0;
  int est_status_reads = 0;
  int finished_cycles [$];

  // latency and throughput
  int mark_edge [4];
  int last_valid_edge [4];
  int measured_latency [4];
  bit [3:0] matched [MAX_LINES];

  function automatic void report(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR %s edge %0d: %s", test_name, edge_index, text);
  endfunction

  // clocks
  task automatic run_clock_tx();
    int period_ps;
    int high_ps;
    period_ps = $rtoi(tx_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps) clk_tx = 1'b1;
      #(high_ps * 1ps) clk_tx = 1'b0;
    end
  endtask

  task automatic run_clock_rx(int offset_ps);
    int period_ps;
    int high_ps;
    period_ps = $rtoi(rx_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(offset_ps * 1ps);
    forever begin
      clk_rx = 1'b1;
      #(high_ps * 1ps) clk_rx = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  endtask

  // case files
  function automatic void read_info(string path);
    int handle;
    string text;
    string key;
    string value;
    int colon;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(text, handle) > 0) begin
      colon = -1;
      for (int position = 0; position < text.len(); position++)
        if (colon < 0 && text.getc(position) == ":")
          colon = position;
      if (colon <= 0)
        continue;
      key = text.substr(0, colon - 1);
      value = text.substr(colon + 1, text.len() - 1);
      while (value.len() > 0 && (value.getc(0) == " " || value.getc(0) == "\t"))
        value = value.substr(1, value.len() - 1);
      while (value.len() > 0 && (value.getc(value.len() - 1) == "\n" || value.getc(value.len() - 1) == " "
                                 || value.getc(value.len() - 1) == "\r"))
        value = value.substr(0, value.len() - 2);
      info[key] = value;
    end
    $fclose(handle);
  endfunction

  function automatic int info_number(string key, int fallback);
    int number;
    if (!info.exists(key))
      return fallback;
    if ($sscanf(info[key], "%d", number) != 1) begin
      report($sformatf("info key %s is not a number: %s", key, info[key]));
      return fallback;
    end
    return number;
  endfunction

  function automatic void load_case(string folder, string name);
    string base;
    base = {folder, "/", name};
    for (int line = 0; line < MAX_LINES; line++) begin
      stim[line] = '1;
      expect_line[line] = '1;
    end
    for (int line = 0; line < MAX_RESPONSES; line++)
      response[line] = '1;
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".expect.hex"}, expect_line);
    $readmemh({base, ".resp.hex"}, response);
    read_info({base, ".info"});

    line_count = 0;
    while (line_count < MAX_LINES && stim[line_count][627:624] != 4'hF)
      line_count++;
    response_count = 0;
    while (response_count < MAX_RESPONSES && response[response_count][35:32] != 4'hF)
      response_count++;
    if (line_count == 0)
      report($sformatf("case %s has no stimulus", name));
    for (int line = 0; line < line_count; line++)
      if (expect_line[line][259:256] == 4'hF) begin
        report($sformatf("case %s: expected values end at line %0d of %0d", name, line, line_count));
        break;
      end
    if (info_number("cycles", line_count) != line_count)
      report($sformatf("case %s: %0d stimulus lines, info gives %s", name, line_count, info["cycles"]));
    if (info_number("responses", response_count) != response_count)
      report($sformatf("case %s: %0d responses, info gives %s", name, response_count, info["responses"]));
  endfunction

  // directed run reset_values
  int cursor = 0;

  function automatic void send_word(logic [31:0] word);
    stim[cursor][628] = 1'b1;
    stim[cursor][623:592] = word;
    cursor++;
  endfunction

  function automatic void expect_word(logic [31:0] word);
    response[response_count] = {4'h0, word};
    response_count++;
  endfunction

  function automatic void expect_ring(int count);
    for (int index = 0; index < count; index++) begin
      response[response_count] = {4'h1, 32'h0};
      response_count++;
    end
  endfunction

  function automatic void read_packet(int target, int address, int count);
    send_word(packet_header(OP_READ, target, count, address));
    expect_word(packet_status(OP_READ, target, count, 8'h00));
  endfunction

  function automatic void write_packet(int target, int address, int count);
    send_word(packet_header(OP_WRITE, target, count, address));
  endfunction

  function automatic void write_done(int target, int count);
    expect_word(packet_status(OP_WRITE, target, count, 8'h00));
  endfunction

  function automatic void tx_reset_lines(int start);
    for (int line = start; line < start + RESET_EDGES; line++)
      stim[line][631] = 1'b0;
  endfunction

  // a directed reset must find every earlier packet answered
  function automatic void mark_responses_due(int line);
    responses_due[line] = response_count;
  endfunction

  // identification, ring state, profile 0 and coefficients of every channel, all profiles of two
  function automatic void read_reset_values();
    logic [31:0] channel_id;
    int profiles;
    channel_id = 32'h4450_4100 + 32'(dpd_pkg::TAPS);
    for (int target = 0; target < 4; target++) begin
      profiles = (target == 0 || target == 3) ? 4 : 1;
      read_packet(target, 16'h000, 2);
      expect_word(channel_id);
      expect_word(32'h0);
      read_packet(target, 16'h020, 8);
      for (int index = 0; index < 8; index++)
        expect_word(32'h0);
      if (profiles == 4) begin
        read_packet(target, 16'h030, 8);
        for (int index = 0; index < 8; index++)
          expect_word(32'h0);
      end
      for (int profile = 0; profile < profiles; profile++) begin
        read_packet(target, 16'h100 + 16 * profile, 7);
        for (int field = 0; field < 7; field++)
          expect_word(field == 3 ? 32'h1 : 32'h0);
      end
    end
    read_packet(4, 16'h000, 1);
    expect_word(32'h4450_4200 + 32'(dpd_pkg::TAPS));
    read_packet(4, 16'h002, 9);
    for (int address = 2; address <= 10; address++)
      expect_word(address == 6 ? 32'h400 : 32'h0);
    read_packet(5, 16'h000, 3);
    expect_word(32'h4450_4400);
    expect_word(32'h0);
    expect_word(32'h0);
  endfunction

  function automatic void build_reset_values();
    logic [63:0] random_state;
    logic [127:0] word;
    bit dropped;
    bit released;
    int fall_line;
    int source;

    random_state = seed_state(11);
    queued = 1'b1;
    line_count = 5300;
    response_count = 0;
    idle_line = '0;
    idle_line[631] = 1'b1;
    idle_line[627] = 1'b1;
    for (int line = 0; line < MAX_LINES; line++) begin
      stim[line] = idle_line;
      expect_line[line] = '0;
      must_accept[line] = 1'b0;
      rx_reset_at[line] = 1'b0;
    end

    // samples on every channel, one word in eight invalid
    for (int line = 0; line < line_count - 40; line++)
      for (int channel = 0; channel < 4; channel++) begin
        for (int part = 0; part < 2; part++) begin
          random_state = advance(random_state);
          word[64*part +: 64] = random_state;
        end
        random_state = advance(random_state);
        if (random_state[7:4] == 4'd0)
          word[32*random_state[9:8] +: 16] = random_state[10] ? 16'h8000 : 16'h7FFF;
        stim[line][132*channel +: 128] = word;
        stim[line][132*channel + 131] = random_state[13:11] != 3'd0;
      end
    for (int line = 0; line < line_count - 40; line++) begin
      random_state = advance(random_state);
      stim[line][591:528] = random_state;
      random_state = advance(random_state);
      stim[line][629] = random_state[2:0] != 3'd0;
    end

    // resets: together from the start, tx alone, rx alone, together again
    tx_reset_lines(0);
    tx_reset_lines(4000);
    rx_reset_at[4600] = 1'b1;
    tx_reset_lines(4900);
    rx_reset_at[4900] = 1'b1;

    // first cycle after the first reset
    for (int channel = 0; channel < 4; channel++) begin
      stim[35][132*channel + 131] = 1'b1;
      stim[36][132*channel + 131] = 1'b1;
    end
    cursor = 36;
    must_accept[36] = 1'b1;
    read_packet(5, 16'h000, 1);
    expect_word(32'h4450_4400);
    read_reset_values();

    // writes that reach no loop term without a hop
    write_packet(5, 16'h001, 1);
    send_word(32'hA5C3_0F1E);
    write_done(5, 1);
    read_packet(5, 16'h001, 1);
    expect_word(32'hA5C3_0F1E);
    write_packet(0, 16'h100, 2);
    send_word(32'h1234_5678);
    send_word(32'h0000_9ABC);
    write_done(0, 2);
    write_packet(0, 16'h103, 1);
    send_word(32'h0000_1234);
    write_done(0, 1);
    write_packet(0, 16'h105, 2);
    send_word(32'h0000_4000);
    send_word(32'h0000_0001);
    write_done(0, 2);
    write_packet(0, 16'h020, 2);
    send_word(32'h0000_07FF);
    send_word(32'h0000_0800);
    write_done(0, 2);
    write_packet(1, 16'h020, 1);
    send_word(32'h0000_0123);
    write_done(1, 1);
    write_packet(4, 16'h006, 3);
    send_word(32'h0000_0C00);
    send_word(32'h0000_0001);
    send_word(32'h0000_0005);
    write_done(4, 3);
    read_packet(0, 16'h100, 7);
    expect_word(32'h1234_5678);
    expect_word(32'h0000_9ABC);
    expect_word(32'h0);
    expect_word(32'h0000_1234);
    expect_word(32'h0);
    expect_word(32'h0000_4000);
    expect_word(32'h0);
    read_packet(0, 16'h020, 2);
    expect_word(32'h0000_07FF);
    expect_word(32'hFFFF_F800);
    read_packet(1, 16'h020, 1);
    expect_word(32'h0000_0123);
    read_packet(4, 16'h006, 3);
    expect_word(32'hFFFF_FC00);
    expect_word(32'h0000_0001);
    expect_word(32'h0000_0005);

    // malformed headers
    send_word({2'b00, 3'd5, 3'b000, 8'd0, 16'h0001});
    expect_word(packet_status(2'b00, 5, 1, 8'h01));
    send_word(packet_header(OP_READ, 6, 2, 16'h0000));
    expect_word(packet_status(OP_READ, 6, 2, 8'h02));
    send_word(packet_header(OP_WRITE, 0, 1, 16'h020) | 32'h0100_0000);
    send_word(32'h0000_0555);
    expect_word(packet_status(OP_WRITE, 0, 1, 8'h03));
    read_packet(0, 16'h020, 1);
    expect_word(32'h0000_07FF);
    read_packet(5, 16'h002, 1);
    expect_word(32'h0);

    // headers answered by their status alone, back to back
    for (int index = 0; index < 8; index++) begin
      send_word({index[0] ? 2'b11 : 2'b00, 3'(index), 3'(index), 8'(index * 37), 16'(index)});
      expect_word(packet_status(index[0] ? 2'b11 : 2'b00, index, index * 37 + 1, 8'h01));
    end
    for (int index = 0; index < 4; index++) begin
      send_word(packet_header(OP_READ, 6 + index % 2, index + 1, 16'h0010 * index));
      expect_word(packet_status(OP_READ, 6 + index % 2, index + 1, 8'h02));
    end

    // arm every ring, capture past a wrap, freeze and read back
    write_packet(4, 16'h001, 1);
    send_word(32'h0000_0002);
    write_done(4, 1);
    cursor = 1700;
    for (int target = 0; target <= 4; target++) begin
      read_packet(target, 16'h800, target == 4 ? 8 : 16);
      expect_ring(target == 4 ? 8 : 16);
    end
    trigger_line = 2800;
    stim[trigger_line][630] = 1'b1;
    cursor = trigger_line + 30;
    for (int target = 0; target < 4; target++) begin
      read_packet(target, 16'h001, 1);
      expect_ring(1);
      read_packet(target, 16'h800, (target == 0 || target == 3) ? 32 : 16);
      expect_ring((target == 0 || target == 3) ? 32 : 16);
    end
    read_packet(4, 16'h009, 2);
    expect_ring(2);
    read_packet(4, 16'h800, 16);
    expect_ring(16);
    mark_responses_due(4000);

    // after the tx reset alone
    for (int channel = 0; channel < 4; channel++)
      stim[4036][132*channel + 131] = 1'b1;
    cursor = 4036;
    must_accept[4036] = 1'b1;
    write_packet(0, 16'h020, 6);
    for (int index = 0; index < 6; index++)
      send_word(32'h0000_0101 * (index + 1));
    write_done(0, 6);
    read_packet(0, 16'h020, 6);
    for (int index = 0; index < 6; index++)
      expect_word(index < 2 * dpd_pkg::TAPS ? 32'h0000_0101 * (index + 1) : 32'h0);
    read_packet(4, 16'h002, 1);
    expect_word(32'h0);
    read_packet(5, 16'h001, 1);
    expect_word(32'h0);
    read_packet(0, 16'h100, 7);
    for (int field = 0; field < 7; field++)
      expect_word(field == 3 ? 32'h1 : 32'h0);
    read_packet(4, 16'h006, 3);
    expect_word(32'h400);
    expect_word(32'h0);
    expect_word(32'h0);

    // rings disarmed, their words kept
    for (int target = 0; target < 4; target++) begin
      read_packet(target, 16'h001, 1);
      expect_word(32'h0);
    end
    read_packet(4, 16'h009, 2);
    expect_word(32'h0);
    expect_word(32'h0);
    read_packet(0, 16'h800, 8);
    expect_ring(8);
    read_packet(4, 16'h800, 4);
    expect_ring(4);

    // register traffic across the rx reset alone
    cursor = 4590;
    write_packet(5, 16'h001, 1);
    send_word(32'h0F0F_3C3C);
    write_done(5, 1);
    read_packet(5, 16'h001, 1);
    expect_word(32'h0F0F_3C3C);

    mark_responses_due(4900);

    // after both resets together
    cursor = 4936;
    must_accept[4936] = 1'b1;
    read_packet(4, 16'h000, 1);
    expect_word(32'h4450_4200 + 32'(dpd_pkg::TAPS));
    read_packet(5, 16'h001, 1);
    expect_word(32'h0);
    read_packet(0, 16'h020, 8);
    for (int index = 0; index < 8; index++)
      expect_word(32'h0);

    // DAC words: phase 0 and zero coefficients hold from every reset on
    released = 1'b0;
    fall_line = 0;
    for (int line = 0; line < line_count; line++) begin
      if (!stim[line][631] && (line == 0 || stim[line - 1][631]))
        fall_line = line;
      if (stim[line][631] && line > 0 && !stim[line - 1][631])
        released = 1'b1;
      expect_line[line][259] = released && (stim[line][631] || line == fall_line);
      source = line - LATENCY;
      if (source < 0)
        continue;
      for (int channel = 0; channel < 4; channel++) begin
        dropped = !stim[source][631] || !stim[source][132*channel + 131];
        for (int back = 0; back <= 3; back++)
          if (source - back > 0 && stim[source - back][631] && !stim[source - back - 1][631])
            dropped = 1'b1;
        if (!dropped)
          expect_line[line][64*channel +: 64] = dac_at_phase_zero(stim[source][132*channel +: 128]);
      end
    end
  endfunction

  // packet labels
  function automatic void parse_accepted(logic [31:0] word);
    label_t label;
    int count;
    if (parse_left > 0) begin
      if (parse_header[31:30] == OP_WRITE && parse_header[29:24] == 6'b100_000
          && 16'(int'(parse_header[15:0]) + int'(parse_header[23:16]) + 1 - parse_left) == 16'h0001 && word[1])
        arm_edge = edge_index;
      parse_left--;
      if (parse_left == 0) begin
        label = '{0, int'(parse_header[29:27]), int'(parse_header[15:0]), edge_index};
        labels.push_back(label);
      end
      return;
    end
    parse_header = word;
    count = int'(word[23:16]) + 1;
    label = '{0, int'(word[29:27]), int'(word[15:0]), edge_index};
    if (word[31:30] == OP_WRITE)
      parse_left = count;
    else if (word[31:30] == OP_READ) begin
      labels.push_back(label);
      if (word[29:27] <= 3'd5 && word[26:24] == 3'b000)
        for (int index = 0; index < count; index++) begin
          label = '{1, int'(word[29:27]), 16'(int'(word[15:0]) + index), edge_index};
          labels.push_back(label);
        end
    end else
      labels.push_back(label);
  endfunction

  function automatic string label_text(label_t label);
    if (label.is_data)
      return $sformatf("read data of target %0d address 0x%03h", label.target, label.address);
    return $sformatf("status of a packet to target %0d address 0x%03h", label.target, label.address);
  endfunction

  // ring contents follow from the arm's acceptance edge, which is known only at run time. The
  // directed run captures at phase 0 with zero coefficients, so each ring word is its sample's DAC word.
  function automatic logic [31:0] ring_half(int target, int port_time, bit upper);
    logic [63:0] word;
    if (target == 4)
      word = stim[port_time][629] ? stim[port_time][591:528] : 64'h0;
    else if (stim[port_time][132*target + 131])
      word = dac_at_phase_zero(stim[port_time][132*target +: 128]);
    else
      word = 64'h0;
    return upper ? word[63:32] : word[31:0];
  endfunction

  // a read of a capturing ring may see an address's latest write or the one before it while that
  // write lands between the read's header and its answer, so either word passes then.
  function automatic bit ring_matches(label_t label, logic [31:0] word, output logic [31:0] expected);
    int first;
    int newest;
    int written;
    int pointer;
    int latest;
    int port_time;
    int gap_free;
    if (arm_edge < 0 || trigger_line < arm_edge + 9) begin
      report($sformatf("the arm was accepted at edge %0d, too late for the trigger at %0d", arm_edge, trigger_line));
      expected = 32'hxxxx_xxxx;
      return 1'b0;
    end
    first = arm_edge + 16;
    newest = trigger_line + 8;
    written = newest - first + 1;
    pointer = written % 1024;
    if (label.address < 16'h800) begin
      if (label.issued <= newest + 8)
        report("a ring status read was issued before the rings froze");
      if (label.address == 16'h00A) begin
        gap_free = 0;
        while (gap_free < written && gap_free < 1024 && stim[newest - gap_free][629])
          gap_free++;
        expected = 32'(gap_free);
      end else
        expected = {6'b0, 10'(pointer), 1'b0, 11'(written > 1024 ? 1024 : written), 1'b0, written > 1024, 2'b11};
      return word === expected;
    end
    ring_words_read++;
    latest = edge_index < newest ? edge_index : newest;
    port_time = first + (label.address - 16'h800) / 2;
    if (port_time > latest) begin
      report($sformatf("ring address read at edge %0d before it was written", edge_index));
      expected = 32'hxxxx_xxxx;
      return 1'b0;
    end
    port_time = port_time + (latest - port_time) / 1024 * 1024;
    expected = ring_half(label.target, port_time, label.address[0]);
    if (word === expected)
      return 1'b1;
    if (port_time > label.issued - 40 && port_time - 1024 >= first
        && word === ring_half(label.target, port_time - 1024, label.address[0])) begin
      ring_older_words++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void take_response(logic [31:0] word);
    label_t label;
    string where;
    logic [31:0] expected;
    label = '{0, -1, 0, 0};
    if (labels.size() > 0)
      label = labels.pop_front();
    where = label.target < 0 ? "a word no packet asked for" : label_text(label);
    if (responses_seen >= response_count)
      report($sformatf("cfg_out word %0d (%s) is %h, beyond the %0d expected", responses_seen, where, word,
                       response_count));
    else begin
      expected = response[responses_seen][31:0];
      if (response[responses_seen][32] ? !ring_matches(label, word, expected) : word !== expected)
        report($sformatf("cfg_out word %0d (%s) is %h, expected %h", responses_seen, where, word, expected));
    end
    if (label.is_data && label.target == 4 && label.address == 2) begin
      est_status = word;
      est_status_reads++;
      if (word[1:0] == 2'b10 && !word[2])
        finished_cycles.push_back(int'(word[26:16]));
    end
    responses_seen++;
  endfunction

  // drive the line for edge c, between edges
  task automatic drive_line(int c);
    logic [STIM_BITS-1:0] line;
    line = c < line_count ? stim[c] : idle_line;
    rst_tx_n = line[631];
    fb_trigger = line[630];
    fb_valid = line[629];
    offered = line[628];
    cfg_out_ready = line[627];
    ready_low_check = line[626];
    // random runs of cfg_out_ready, 1 to 64 edges each
    if (backpressure) begin
      if (ready_left == 0) begin
        ready_state = advance(ready_state);
        ready_level = ready_state[20];
        ready_left = int'(ready_state[13:8]) + 1;
      end
      ready_left--;
      cfg_out_ready = ready_level;
      ready_low_check = 1'b0;
    end
    offered_data = line[623:592];
    fb_data = line[591:528];
    for (int channel = 0; channel < 4; channel++) begin
      smp_data[channel] = line[132*channel +: 128];
      smp_valid[channel] = line[132*channel + 131];
      hop_strobe[channel] = line[132*channel + 130];
      hop_profile[channel] = line[132*channel + 128 +: 2];
    end
    if (c < line_count && rx_reset_at[c]) begin
      rx_reset_length = rx_reset_cycles[c];
      rx_reset_requests++;
    end
    if (queued) begin
      if (offered)
        cfg_queue.push_back(offered_data);
      if (c < line_count && !line[631] && (c == 0 || stim[c - 1][631]) && cfg_queue.size() != 0) begin
        report($sformatf("%0d configuration words still queued at a reset", cfg_queue.size()));
        cfg_queue.delete();
      end
      if (c < line_count && responses_due[c] >= 0 && responses_seen != responses_due[c])
        report($sformatf("%0d of %0d responses arrived before the reset", responses_seen, responses_due[c]));
      cfg_in_valid = cfg_queue.size() != 0;
      cfg_in_data = cfg_in_valid ? cfg_queue[0] : '0;
      if (cfg_queue.size() > deepest_queue)
        deepest_queue = cfg_queue.size();
    end else begin
      cfg_in_valid = offered;
      cfg_in_data = offered_data;
    end
  endtask

  // sample outputs at edge c
  task automatic check_edge(int c);
    bit quiet;
    bit judged;
    bit flushing;
    bit accepted;
    logic [63:0] expected;

    // outputs are judged from the edge after a reset has acted
    judged = reset_acted;
    if (!rst_tx_n) begin
      if (low_run == 0)
        fall_edge = c;
      low_run++;
      if (low_run == 4) begin
        reset_acted = 1'b1;
        if (first_fall_edge < 0)
          first_fall_edge = fall_edge;
        labels.delete();
        parse_left = 0;
      end
    end else begin
      if (low_run >= 4) begin
        release_edge = c;
        if (first_release_edge < 0)
          first_release_edge = c;
      end
      low_run = 0;
    end
    quiet = (!rst_tx_n && low_run >= 5) || (rst_tx_n && release_edge >= 0 && c <= release_edge + (test_mode ? 1 : 3));

    // four-state outputs
    if (judged) begin
      if ($isunknown(cfg_in_ready))
        report("cfg_in_ready is unknown");
      if ($isunknown(cfg_out_valid))
        report("cfg_out_valid is unknown");
      if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))
        report("cfg_out_data is unknown while valid");
    end
    if (first_release_edge >= 0)
      for (int channel = 0; channel < 4; channel++)
        if ($isunknown(dac_data[channel]))
          report($sformatf("dac%0d_data is unknown: %h", channel, dac_data[channel]));

    // no transfer while in reset
    if (quiet && cfg_in_ready !== 1'b0)
      report("cfg_in_ready high while the tx reset holds the decoder");
    if (quiet && cfg_out_valid !== 1'b0)
      report("cfg_out_valid high while the tx reset holds the decoder");
    if (ready_low_check && cfg_in_ready !== 1'b0)
      report("cfg_in_ready high where the case requires it low");

    // configuration in
    accepted = cfg_in_valid && cfg_in_ready === 1'b1;
    if (!queued && cfg_in_valid && cfg_in_ready !== 1'b1)
      report($sformatf("cfg_in word %h offered under the acceptance rule and refused", cfg_in_data));
    if (c < line_count && must_accept[c] && !accepted)
      report("the first access after reset was not accepted in its first cycle");
    if (accepted) begin
      parse_accepted(cfg_in_data);
      if (queued)
        void'(cfg_queue.pop_front());
    end

    // configuration out
    if (judged) begin
      if (stalled_before && rst_tx_n && !quiet) begin
        if (cfg_out_valid !== 1'b1)
          report("cfg_out_valid fell before the word was accepted");
        else if (cfg_out_data !== stalled_word)
          report($sformatf("cfg_out_data changed from %h to %h before it was accepted", stalled_word, cfg_out_data));
      end
      stalled_before = cfg_out_valid === 1'b1 && !cfg_out_ready;
      stalled_word = cfg_out_data;
      if (stalled_before)
        stalled_edges++;
      if (cfg_in_valid && cfg_in_ready !== 1'b1)
        refused_edges++;
      if (cfg_out_valid === 1'b1 && cfg_out_ready)
        take_response(cfg_out_data);
    end

    // DAC words, not judged while a reset may still be flushing the pipeline
    flushing = !reset_acted || (c > fall_edge && c < fall_edge + RESET_EDGES) || backpressure;
    if (c < line_count && expect_line[c][259] && flushing)
      lines_skipped++;
    if (c < line_count && expect_line[c][259] && !flushing) begin
      lines_checked++;
      for (int channel = 0; channel < 4; channel++) begin
        expected = expect_line[c][64*channel +: 64];
        if (dac_data[channel] === expected)
          matched[c][channel] = 1'b1;
        else
          report($sformatf("dac%0d_data %h, expected %h", channel, dac_data[channel], expected));
      end
    end

    // latency of the marked words
    for (int channel = 0; channel < 4; channel++)
      if (mark_edge[channel] >= 0 && measured_latency[channel] < 0 && c > mark_edge[channel]
          && c <= mark_edge[channel] + 32) begin
        if (c == mark_edge[channel] + 1 && dac_data[channel] !== 64'h0)
          report($sformatf("dac%0d_data is not quiet when its marked word enters", channel));
        else if (dac_data[channel] !== 64'h0 && !$isunknown(dac_data[channel]))
          measured_latency[channel] = c - mark_edge[channel];
      end
  endtask

  function automatic void find_marks();
    int last_release;
    last_release = 0;
    for (int line = 1; line < line_count; line++)
      if (stim[line][631] && !stim[line - 1][631])
        last_release = line;
    for (int channel = 0; channel < 4; channel++) begin
      mark_edge[channel] = -1;
      last_valid_edge[channel] = -1;
      measured_latency[channel] = -1;
      for (int line = last_release + 4; line < line_count; line++)
        if (stim[line][132*channel + 131] && stim[line][631]) begin
          if (mark_edge[channel] < 0)
            mark_edge[channel] = line;
          last_valid_edge[channel] = line;
        end
    end
  endfunction

  function automatic void print_figures();
    real lowest;
    real rate;
    int count;
    int first;
    int last;
    int latency;
    int cycles;
    lowest = 4.0;
    latency = measured_latency[0];
    if (!info.exists("full_rate_window") || $sscanf(info["full_rate_window"], "%d %d", first, last) != 2) begin
      first = mark_edge[0] + LATENCY;
      last = last_valid_edge[0] + LATENCY;
    end
    if (last >= line_count)
      last = line_count - 1;
    for (int channel = 0; channel < 4; channel++) begin
      if (mark_edge[channel] < 0 || measured_latency[channel] < 0) begin
        report($sformatf("channel %0d: no marked word reached its DAC word", channel));
        lowest = 0.0;
        continue;
      end
      if (measured_latency[channel] != latency)
        report($sformatf("channel %0d latency %0d differs from channel 0 (%0d)", channel,
                         measured_latency[channel], latency));
      count = 0;
      for (int line = first; line <= last; line++)
        if (line >= measured_latency[channel] && matched[line][channel]
            && stim[line - measured_latency[channel]][132*channel + 131])
          count++;
      rate = last >= first ? 4.0 * count / (last - first + 1) : 0.0;
      $display("channel %0d: %0d matched valid words on DAC edges %0d to %0d", channel, count, first, last);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE samples_per_cycle %0.3f", lowest);
    $display("FIGURE latency_cycles %0d", latency);
    cycles = int'(est_status[26:16]);
    if (est_status_reads == 0)
      report("EST_STATUS was never read, so the iteration length is unknown");
    else begin
      if (!est_status[1])
        report($sformatf("EST_STATUS %h does not show a finished iteration", est_status));
      $display("FIGURE lms_iteration_cycles %0d", cycles);
    end
    if (info.exists("latency_cycles") && info_number("latency_cycles", -1) != latency)
      report($sformatf("measured latency %0d, the case predicts %s", latency, info["latency_cycles"]));
    if (info.exists("samples_per_cycle") && $rtoi(lowest * 1000.0 + 0.5) != 1000 * info_number("samples_per_cycle", 0))
      report($sformatf("samples per cycle %0.3f, the case predicts %s", lowest, info["samples_per_cycle"]));
  endfunction

  // watchdog
  initial begin
    real limit_ns;
    wait (line_count > 0);
    limit_ns = (line_count + DRAIN_MAX + 200) * tx_period_ns + 1000.0;
    #(limit_ns * 1ns);
    $display("ERROR %s: watchdog after %0.1f ns at edge %0d", test_name, limit_ns, edge_index);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    string folder;
    int seed;
    int drain;
    int rx_offset_ps;

    line_count = 0;
    response_count = 0;
    backpressure = 1'b0;
    queued = 1'b0;
    ready_state = 64'd1;
    tx_period_ns = 0.709;
    rx_period_ns = 0.833;
    seed = 1;
    void'($value$plusargs("period_ns=%f", tx_period_ns));
    void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
    void'($value$plusargs("seed=%d", seed));
    folder = "tests/cases/top";
    void'($value$plusargs("cases=%s", folder));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $error("no test");
      $finish;
    end
    figures = test_name.len() >= 8 && test_name.substr(test_name.len() - 8, test_name.len() - 1) == "workload";

    for (int line = 0; line < MAX_LINES; line++) begin
      must_accept[line] = 1'b0;
      responses_due[line] = -1;
      rx_reset_at[line] = 1'b0;
      rx_reset_cycles[line] = 4;
      matched[line] = '0;
    end
    if (test_name == "reset_values")
      build_reset_values();
    else begin
      backpressure = $test$plusargs("backpressure");
      queued = backpressure;
      ready_state = seed_state(seed + 3);
      load_case(folder, test_name);
      if (info.exists("test_mode"))
        test_mode = 1'(info_number("test_mode", 0));
      idle_line = '0;
      idle_line[631] = line_count > 0 ? stim[line_count - 1][631] : 1'b1;
      idle_line[627] = 1'b1;
      if (info.exists("rx_resets"))
        mark_rx_resets(info["rx_resets"]);
    end
    find_marks();

    rx_offset_ps = 37 + (seed * 97) % 700;
    fork
      run_clock_tx();
      run_clock_rx(rx_offset_ps);
    join_none

    drain = 0;
    edge_index = 0;
    while (edge_index < line_count || (drain < DRAIN_MAX && (drain < DRAIN_MIN || responses_seen < response_count
                                                              || cfg_queue.size() != 0))) begin
      drive_line(edge_index);
      @(posedge clk_tx);
      check_edge(edge_index);
      @(negedge clk_tx);
      if (edge_index >= line_count)
        drain++;
      edge_index++;
      if (errors >= ERROR_STOP)
        break;
    end

    if (responses_seen < response_count)
      report($sformatf("only %0d of %0d cfg_out words arrived", responses_seen, response_count));
    if (cfg_queue.size() != 0)
      report($sformatf("%0d configuration words were never accepted", cfg_queue.size()));
    if (line_count > 0 && lines_checked == 0 && !backpressure)
      report("no DAC word was compared");
    if (info.exists("lms_iteration_cycles"))
      check_iterations(info["lms_iteration_cycles"]);
    if (rx_words_checked == 0)
      report("no pass-through word was compared");
    if (figures)
      print_figures();

    if (!backpressure
        && info_number("checked_dac_lines", lines_checked + lines_skipped) != lines_checked + lines_skipped)
      report($sformatf("%0d DAC lines checked or skipped, the case checks %s", lines_checked + lines_skipped,
                       info["checked_dac_lines"]));
    $display("%s: %0d edges, %0d DAC lines and %0d cfg_out words compared, %0d pass-through words, %0d rx resets",
             test_name, edge_index, lines_checked, responses_seen, rx_words_checked, rx_resets_applied);
    if (trigger_line >= 0)
      $display("%s: rings armed at edge %0d and frozen at edge %0d, %0d ring words read, %0d older words accepted",
               test_name, arm_edge, trigger_line, ring_words_read, ring_older_words);
    if (queued)
      $display("%s: cfg_out held by cfg_out_ready on %0d edges, cfg_in refused on %0d edges, up to %0d words queued",
               test_name, stalled_edges, refused_edges, deepest_queue);
    if (lines_skipped > 0)
      $display("%s: %0d DAC lines fall in a reset's first %0d edges, where the pipeline may still be flushing",
               test_name, lines_skipped, RESET_EDGES);
    if (rx_errors > 0)
      $display("ERROR %s: %0d pass-through errors", test_name, rx_errors);
    if (errors + rx_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors + rx_errors);
      $error("%s failed", test_name);
    end
    $finish;
  end

  // receive-side resets of the case: "edge cycles" pairs separated by semicolons
  function automatic void mark_rx_resets(string text);
    int numbers [$];
    int value;
    value = -1;
    for (int position = 0; position <= text.len(); position++) begin
      if (position < text.len() && text.getc(position) >= "0" && text.getc(position) <= "9")
        value = (value < 0 ? 0 : value * 10) + int'(text.getc(position) - "0");
      else begin
        if (value >= 0)
          numbers.push_back(value);
        value = -1;
      end
    end
    if (numbers.size() % 2 != 0)
      report($sformatf("rx_resets is not a list of edge and length pairs: %s", text));
    for (int index = 0; index + 1 < numbers.size(); index += 2)
      if (numbers[index] < MAX_LINES) begin
        rx_reset_at[numbers[index]] = 1'b1;
        rx_reset_cycles[numbers[index]] = numbers[index + 1];
      end
  endfunction

  // every finished iteration's cycle count is one the case predicts, and each prediction is seen
  function automatic void check_iterations(string text);
    int predicted [$];
    int value;
    bit found;
    value = -1;
    for (int position = 0; position <= text.len(); position++) begin
      if (position < text.len() && text.getc(position) >= "0" && text.getc(position) <= "9")
        value = (value < 0 ? 0 : value * 10) + int'(text.getc(position) - "0");
      else begin
        if (value >= 0)
          predicted.push_back(value);
        value = -1;
      end
    end
    foreach (finished_cycles[index]) begin
      found = 1'b0;
      foreach (predicted[slot])
        if (predicted[slot] == finished_cycles[index])
          found = 1'b1;
      if (!found)
        report($sformatf("an iteration took %0d cycles, the case predicts %s", finished_cycles[index], text));
    end
    foreach (predicted[slot]) begin
      found = 1'b0;
      foreach (finished_cycles[index])
        if (predicted[slot] == finished_cycles[index])
          found = 1'b1;
      if (!found)
        report($sformatf("no EST_STATUS read shows the predicted %0d cycles", predicted[slot]));
    end
  endfunction

endmodule
