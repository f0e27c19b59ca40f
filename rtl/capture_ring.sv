module capture_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        arm,
  input  logic        trigger,
  input  logic [63:0] capture_data,
  input  logic        clear_overrun,
  output logic        capture_write,

  output logic        armed,
  output logic        frozen,
  output logic        overrun,
  output logic [9:0]  write_pointer,
  output logic [10:0] count,

  input  logic        est_read,
  input  logic [9:0]  est_read_address,
  output logic        est_read_valid,

  input  logic        reg_read,
  input  logic [9:0]  reg_read_address,
  output logic        reg_read_valid,

  output logic [63:0] read_data
);

  logic        write_valid;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic        write_clk;

  logic        retry_valid;
  logic [9:0]  retry_address;
  logic        pending_valid;
  logic [9:0]  pending_address;

  logic        select_valid;
  logic        select_est;
  logic [9:0]  select_address;
  logic        conflict;
  logic        grant;

  logic        est_served;
  logic        reg_served;
  logic [1:0]  read_bank;

  logic [3:0]  bank_enable;
  logic [3:0]  bank_clk;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_data [4];
  logic [63:0] selected_data;

  // capture state
  assign capture_write = !rst && (arm || (armed && !frozen));

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      frozen <= 1'b0;
      write_pointer <= '0;
      count <= '0;
    end else if (arm) begin
      armed <= 1'b1;
      frozen <= 1'b0;
      write_pointer <= 10'd1;
      count <= 11'd1;
    end else if (armed && !frozen) begin
      write_pointer <= write_pointer + 10'd1;
      if (!count[10]) begin
        count <= count + 11'd1;
      end
      if (trigger) begin
        frozen <= 1'b1;
      end
    end
  end

  // a capture into a full ring wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (!arm && armed && !frozen && count[10]) begin
      overrun <= 1'b1;
    end else if (clear_overrun) begin
      overrun <= 1'b0;
    end
  end

  // write stage, one cycle behind the capture
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_address <= '0;
    end else begin
      write_valid <= capture_write;
      write_address <= arm ? 10'd0 : write_pointer;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(capture_write || rst),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= capture_write ? capture_data : '0;
  end

  // read selection: estimator retry, estimator, register
  assign select_est = retry_valid || est_read;
  assign select_valid = select_est || pending_valid;
  assign select_address = retry_valid ? retry_address : (est_read ? est_read_address : pending_address);
  assign conflict = write_valid && (write_address[1:0] == select_address[1:0]);
  assign grant = select_valid && !conflict;

  // an estimator read that loses its bank to a capture write is retried in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
      retry_address <= '0;
    end else if (retry_valid && conflict) begin
      retry_valid <= 1'b1;
    end else begin
      retry_valid <= est_read && (retry_valid || conflict);
      retry_address <= est_read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_address <= '0;
    end else if (reg_read) begin
      pending_valid <= 1'b1;
      pending_address <= reg_read_address;
    end else if (grant && !select_est) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_served <= 1'b0;
      reg_served <= 1'b0;
      read_bank <= '0;
    end else begin
      est_served <= grant && select_est;
      reg_served <= grant && !select_est;
      read_bank <= select_address[1:0];
    end
  end

  // banks interleaved on address bits [1:0]
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_address[1:0] == 2'(bank));
    assign read_here = grant && (select_address[1:0] == 2'(bank));
    assign bank_enable[bank] = write_here || read_here;
    assign bank_write[bank] = write_here;
    assign bank_address[bank] = write_here ? write_address[9:2] : select_address[9:2];

    // Each macro's clock pin has a gate of its own, open in the cycles where the bank is enabled
    // (its write or its granted read), as its Liberty charges every clock edge. The reset term keeps
    // it open during reset; the test enable opens it in scan.
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_enable[bank] || rst),
      .test_enable(test_enable),
      .gated_clk(bank_clk[bank])
    );

    sram_256x64 u_sram (
      .clk(bank_clk[bank]),
      .chip_enable(bank_enable[bank]),
      .write_enable(bank_write[bank]),
      .address(bank_address[bank]),
      .write_data(write_data),
      .read_data(bank_data[bank])
    );
  end

  // read data is zero unless a read was served in the previous cycle
  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if ((est_served || reg_served) && (read_bank == 2'(bank))) begin
        selected_data = bank_data[bank];
      end
    end
  end

  assign read_data = selected_data;
  assign est_read_valid = est_served;
  assign reg_read_valid = reg_served;

  // A random start state can hold a read in flight before the first reset, so the checks
  // begin once a reset has been seen.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // the estimator reads only frozen rings, so a retry never meets a second capture write
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(retry_valid && conflict && est_read));

  // Each bank's gated clock pulses exactly in the cycles where its chip enable is high, outside
  // reset and the test enable, where the gate is open. The pulses of a bank are counted on its
  // gated clock and compared, one cycle later, with what the enable, reset and test enable asked
  // for at each edge of the ungated clock. Simulation only; the counters have no load.
  for (genvar bank = 0; bank < 4; bank++) begin : g_gate_check
    int unsigned pulses = 0;
    int unsigned pulses_seen = 0;
    bit pulse_expected = 1'b0;
    bit check_armed = 1'b0;

    always @(posedge bank_clk[bank]) begin
      pulses <= pulses + 1;
    end

    always @(posedge clk) begin
      assert (!check_armed || (pulses - pulses_seen) == (pulse_expected ? 1 : 0))
        else $error("capture ring bank %0d: gated clock pulsed %0d times in a cycle whose enable was %0d",
                    bank, pulses - pulses_seen, pulse_expected);
      pulses_seen <= pulses;
      pulse_expected <= (rst === 1'b1) || (test_enable === 1'b1) || (bank_enable[bank] === 1'b1);
      // judged only where reset, test enable and the chip enable were all known
      check_armed <= reset_seen && ((rst ^ test_enable ^ bank_enable[bank]) !== 1'bx);
    end
  end

  // the register decoder keeps at most one read outstanding
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(reg_read && pending_valid && !(grant && !select_est)));

endmodule
