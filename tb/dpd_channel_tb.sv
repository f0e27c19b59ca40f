module dpd_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 65536;
  localparam int MAX_RESPONSES = 16384;
  localparam int STIM_BITS = 212;
  localparam int EXPECT_BITS = 132;
  localparam int DRAIN = 64;
  localparam int MESSAGE_LIMIT = 40;
  localparam int ERROR_STOP = 2000;

  // design ports
  logic         clk_tx = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         hop_strobe = 1'b0;
  logic [1:0]   hop_profile = '0;
  wire  [63:0]  dac_data;
  logic         reg_req_valid = 1'b0;
  logic         reg_req_write = 1'b0;
  logic [15:0]  reg_req_addr = '0;
  logic [31:0]  reg_req_wdata = '0;
  wire          reg_rsp_valid;
  wire  [31:0]  reg_rsp_data;
  logic         est_valid = 1'b0;
  logic [1:0]   est_op = '0;
  logic [9:0]   est_addr = '0;
  logic [11:0]  est_data = '0;
  logic         est_arm = 1'b0;
  logic         est_trigger = 1'b0;
  wire          rb_valid;
  wire  [63:0]  rb_data;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  dpd_channel dut (
    .clk_tx(clk_tx),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .hop_strobe(hop_strobe),
    .hop_profile(hop_profile),
    .dac_data(dac_data),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_data(reg_rsp_data),
    .est_valid(est_valid),
    .est_op(est_op),
    .est_addr(est_addr),
    .est_data(est_data),
    .est_arm(est_arm),
    .est_trigger(est_trigger),
    .rb_valid(rb_valid),
    .rb_data(rb_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // case data
  logic [STIM_BITS-1:0]   stim [MAX_LINES];
  logic [EXPECT_BITS-1:0] expect_line [MAX_LINES];
  logic [67:0]            response [MAX_RESPONSES];
  string info [string];
  string test_name;
  int line_count = 0;
  int response_count = 0;
  real period_ns = 0.709;

  // run state
  int errors = 0;
  int edge_index = 0;
  int dac_checked = 0;
  int rb_checked = 0;
  int responses_seen = 0;
  int low_run = 0;
  int fall_edge = 0;
  int first_release_edge = -1;
  bit reset_acted = 1'b0;

  function automatic void report(string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR %s edge %0d: %s", test_name, edge_index, text);
  endfunction

  task automatic run_clock();
    int period_ps;
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps) clk_tx = 1'b1;
      #(high_ps * 1ps) clk_tx = 1'b0;
    end
  endtask

  function automatic void read_info(string path);
    int handle;
    string text;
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
      value = text.substr(colon + 1, text.len() - 1);
      while (value.len() > 0 && (value.getc(0) == " " || value.getc(0) == "\t"))
        value = value.substr(1, value.len() - 1);
      while (value.len() > 0 && (value.getc(value.len() - 1) == "\n" || value.getc(value.len() - 1) == " "
                                 || value.getc(value.len() - 1) == "\r"))
        value = value.substr(0, value.len() - 2);
      info[text.substr(0, colon - 1)] = value;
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

    // the stimulus keeps est_addr's two upper digit bits at 0 and the expected line keeps bit 129 at 0
    while (line_count < MAX_LINES && stim[line_count][151:148] != 4'hF)
      line_count++;
    while (response_count < MAX_RESPONSES && response[response_count][67:64] != 4'hF)
      response_count++;
    if (line_count == 0)
      report($sformatf("case %s has no stimulus", name));
    for (int line = 0; line < line_count; line++)
      if (expect_line[line][131:128] == 4'hF) begin
        report($sformatf("case %s: expected values end at line %0d of %0d", name, line, line_count));
        break;
      end
    if (info_number("cycles", line_count) != line_count)
      report($sformatf("case %s: %0d stimulus lines, info gives %s", name, line_count, info["cycles"]));
    if (info_number("responses", response_count) != response_count)
      report($sformatf("case %s: %0d responses, info gives %s", name, response_count, info["responses"]));
  endfunction

  task automatic drive_line(int c);
    logic [STIM_BITS-1:0] line;
    if (c < line_count)
      line = stim[c];
    else begin
      line = '0;
      line[211] = stim[line_count - 1][211];
    end
    rst_n = line[211];
    smp_valid = line[210];
    hop_strobe = line[209];
    reg_req_valid = line[208];
    reg_req_write = line[207];
    est_valid = line[206];
    est_arm = line[205];
    est_trigger = line[204];
    hop_profile = line[203:202];
    est_op = line[201:200];
    reg_req_addr = line[199:184];
    reg_req_wdata = line[183:152];
    est_addr = line[149:140];
    est_data = line[139:128];
    smp_data = line[127:0];
  endtask

  task automatic check_edge(int c);
    bit judged;
    logic [EXPECT_BITS-1:0] expected;
    int earliest;
    int latest;

    // rst_n passes one register inside, so outputs hold reset values from the third low edge
    judged = reset_acted;
    if (!rst_n) begin
      if (low_run == 0)
        fall_edge = c;
      low_run++;
      if (low_run == 3)
        reset_acted = 1'b1;
    end else begin
      if (low_run >= 3 && first_release_edge < 0)
        first_release_edge = c;
      low_run = 0;
    end

    if (judged) begin
      if ($isunknown(reg_rsp_valid))
        report("reg_rsp_valid is unknown");
      if ($isunknown(rb_valid))
        report("rb_valid is unknown");
    end
    if (first_release_edge >= 0 && c > first_release_edge && $isunknown(dac_data))
      report($sformatf("dac_data is unknown: %h", dac_data));

    if (judged && c < line_count) begin
      expected = expect_line[c];
      if (expected[131]) begin
        dac_checked++;
        if (dac_data !== expected[127:64])
          report($sformatf("dac_data %h, expected %h", dac_data, expected[127:64]));
      end
      if (expected[130]) begin
        rb_checked++;
        if (rb_valid !== expected[128])
          report($sformatf("rb_valid %b, expected %b", rb_valid, expected[128]));
        else if (expected[128] && rb_data !== expected[63:0])
          report($sformatf("rb_data %h, expected %h", rb_data, expected[63:0]));
      end
    end

    // reg_rsp_valid is defined where the case checks the readback port
    if (judged && reg_rsp_valid === 1'b1 && (c >= line_count || expect_line[c][130])) begin
      if (responses_seen >= response_count)
        report($sformatf("reg_rsp_data %h beyond the %0d expected responses", reg_rsp_data, response_count));
      else begin
        earliest = int'(response[responses_seen][63:48]);
        latest = int'(response[responses_seen][47:32]);
        if (c < earliest || c > latest)
          report($sformatf("response %0d at edge %0d, expected between %0d and %0d", responses_seen, c, earliest,
                           latest));
        if (reg_rsp_data !== response[responses_seen][31:0])
          report($sformatf("response %0d is %h, expected %h", responses_seen, reg_rsp_data,
                           response[responses_seen][31:0]));
      end
      responses_seen++;
    end
  endtask

  initial begin
    real limit_ns;
    wait (line_count > 0);
    limit_ns = (line_count + DRAIN + 200) * period_ns + 1000.0;
    #(limit_ns * 1ns);
    $display("ERROR %s: watchdog after %0.1f ns at edge %0d", test_name, limit_ns, edge_index);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    string folder;
    period_ns = 0.709;
    folder = "tests/cases/channel";
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $error("no test");
      $finish;
    end
    load_case(folder, test_name);
    if (line_count == 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%s failed", test_name);
      $finish;
    end

    fork
      run_clock();
    join_none

    for (edge_index = 0; edge_index < line_count + DRAIN; edge_index++) begin
      drive_line(edge_index);
      @(posedge clk_tx);
      check_edge(edge_index);
      @(negedge clk_tx);
      if (errors >= ERROR_STOP)
        break;
    end

    if (responses_seen < response_count)
      report($sformatf("only %0d of %0d responses arrived", responses_seen, response_count));
    if (dac_checked + rb_checked == 0)
      report("no output was compared");
    if (info_number("checked_dac_words", dac_checked) != dac_checked)
      report($sformatf("%0d DAC words compared, the case checks %s", dac_checked, info["checked_dac_words"]));
    $display("%s: %0d edges, %0d DAC words, %0d readback lines and %0d responses compared", test_name, edge_index,
             dac_checked, rb_checked, responses_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%s failed", test_name);
    end
    $finish;
  end

endmodule
