`timescale 1ns/1ps

module gromwell_tb;

  localparam int MAX_IN = 4096;
  localparam int MAX_OUT = 4096;
  localparam int MAX_WIDE = 2048;
  localparam int SETUP_WORDS = 40;
  localparam int BEATS_PER_ROW = 128;
  localparam int BEATS_PER_BAND = 512;
  localparam int WIDE_BEATS_PER_ROW = 254;
  localparam int MAX_BANDS = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_LAYER = 12'h003;
  localparam logic [11:0] ADDR_HEIGHT = 12'h004;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h009;
  localparam logic [11:0] ADDR_BIST_FAIL2 = 12'h00A;
  localparam logic [11:0] ADDR_PERF_RUN = 12'h010;
  localparam logic [11:0] ADDR_PERF_ACTIVE = 12'h011;
  localparam logic [11:0] ADDR_BIAS = 12'h040;
  localparam logic [11:0] ADDR_QUANT = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4744_0001;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_LOAD_WEIGHTS = 32'h2;
  localparam logic [31:0] CTRL_BIST_START = 32'h4;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_DONE = 32'h02;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h04;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h08;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h10;

  localparam int FLOW_FULL = 0;
  localparam int FLOW_RANDOM = 1;
  localparam int FLOW_PACED = 2;

  localparam int CSR_TIMEOUT = 4000;
  localparam real CSR_PHASE = 1.37;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  wire in_ready;
  logic [255:0] in_data = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [255:0] out_data;
  wire out_last;
  logic csr_clk = 1'b0;
  logic csr_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic test_mode = 1'b0;
  wire [7:0] scan_out;

  gromwell_deconv dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .csr_clk(csr_clk),
    .csr_rst_n(csr_rst_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.709;
  real csr_period_ns = 4.0;
  real csr_half_period = 2.0;
  longint cycle = 0;
  realtime csr_edge_time = 0.0;
  realtime clk_edge_time = 0.0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    void'($value$plusargs("core_period_ns=%f", period_ns));
    forever begin
      high = $floor(period_ns * 500.0) / 1000.0;
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("csr_period_ns=%f", csr_period_ns));
    csr_half_period = csr_period_ns / 2.0;
    #(CSR_PHASE);
    forever begin
      csr_clk = 1'b1;
      csr_edge_time = $realtime;
      #(csr_half_period);
      csr_clk = 1'b0;
      csr_edge_time = $realtime;
      #(csr_half_period);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  // both generators take new periods from their next half cycle on
  task automatic set_clocks(input real core_ns, input real csr_ns);
    period_ns = core_ns;
    csr_period_ns = csr_ns;
    csr_half_period = csr_ns / 2.0;
    $display("core clock %0.3f ns, register clock %0.3f ns from %0.3f ns on", core_ns, csr_ns, $realtime);
  endtask

  // verdict
  string test_name = "workload";
  longint watchdog_cycles = 100000;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test=%s, cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
    $error("%s", reason);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: no completion after %0d core cycles", watchdog_cycles));
  end

  // random numbers
  int unsigned seed = 1;
  int unsigned source_state = 32'h1234_5678;
  int unsigned sink_state = 32'h8765_4321;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // case data
  logic [31:0] setup [SETUP_WORDS];
  logic [255:0] in_beats [MAX_IN];
  logic [256:0] out_beats [MAX_OUT];
  logic [255:0] wide_beats [MAX_WIDE];

  int case_in_channels;
  int case_out_channels;
  int case_height;
  bit case_load_weights;
  int case_in_count;
  int case_run_count;
  int case_out_count;
  string case_name = "";

  task automatic load_setup(input string name);
    $readmemh({"tests/cases/", name, "/setup.hex"}, setup);
    case_name = name;
    case_in_channels = int'(setup[0]);
    case_out_channels = int'(setup[1]);
    case_height = int'(setup[2]);
    case_load_weights = setup[3][0];
    case_in_count = int'(setup[4]);
    case_run_count = case_in_count;
    case_out_count = int'(setup[5]);
    if (case_in_count > MAX_IN || case_out_count > MAX_OUT) fail({"case too large: ", name});
  endtask

  task automatic load_input(input string name);
    $readmemh({"tests/cases/", name, "/input.hex"}, in_beats);
  endtask

  task automatic load_beats(input string name);
    load_input(name);
    $readmemh({"tests/cases/", name, "/output.hex"}, out_beats);
  endtask

  // run state, set at START
  int run_in_channels = 1;
  int run_groups = 1;
  int run_bands = 1;
  string run_name = "";
  longint run_start_request = 0;
  longint run_start_ack = 0;

  // input stream
  bit checking = 1'b0;
  bit source_enable = 1'b0;
  int source_mode = FLOW_FULL;
  int source_gap_percent = 0;
  bit source_junk_after_end = 1'b1;
  int in_total = 0;
  int in_limit = 0;
  int in_base = 0;
  int in_accepted = 0;
  bit in_taken = 1'b0;
  bit pace_on = 1'b0;
  int pace_period = 256;
  int pace_timer = 0;
  int pace_credits = 0;
  logic [255:0] junk_beat = {8{32'hA5C3_0F96}};

  always @(posedge clk) begin
    in_taken = 1'b0;
    if (checking) begin
      if ($isunknown(in_ready)) fail("in_ready is unknown");
      if (in_ready === 1'b1 && in_accepted >= in_total)
        fail($sformatf("%s: in_ready high with the run's input complete or no run (%0d of %0d beats)", run_name, in_accepted, in_total));
      if (in_valid && in_ready === 1'b1) begin
        in_accepted = in_accepted + 1;
        in_taken = 1'b1;
        if (pace_on && pace_credits > 0) pace_credits = pace_credits - 1;
      end
    end
    if (pace_on) begin
      if (pace_timer == 0) pace_credits = 4;
      pace_timer = (pace_timer + 1) % pace_period;
    end
  end

  always @(negedge clk) begin
    bit offer;
    if (!source_enable) begin
      in_valid = 1'b0;
    end else if (in_valid && !in_taken) begin
      in_valid = 1'b1;
    end else if (in_accepted < in_total && in_accepted < in_limit) begin
      case (source_mode)
        FLOW_RANDOM: offer = (next_random(source_state) % 100) >= source_gap_percent;
        FLOW_PACED: offer = !pace_on || pace_credits > 0;
        default: offer = 1'b1;
      endcase
      in_valid = offer;
      in_data = in_beats[in_base + in_accepted];
    end else begin
      in_valid = source_junk_after_end && in_accepted >= in_total;
      in_data = junk_beat;
    end
  end

  // output stream
  int sink_mode = FLOW_FULL;
  int sink_stall_percent = 0;
  int sink_long_stall = 0;
  int out_total = 0;
  int out_received = 0;
  int out_base = 0;
  bit out_held = 1'b0;
  logic [255:0] held_data;
  logic held_last;
  bit core_reset_seen = 1'b0;
  bit forbid_output = 1'b0;
  int wide_stripe = -1;
  longint band_cycle [MAX_BANDS];
  realtime band_time [MAX_BANDS];
  longint last_beat_cycle = 0;

  always @(negedge clk) begin
    if (sink_mode == FLOW_RANDOM) begin
      if (sink_long_stall > 0) begin
        sink_long_stall = sink_long_stall - 1;
        out_ready = 1'b0;
      end else if (next_random(sink_state) % 1000 == 0) begin
        sink_long_stall = 300;
        out_ready = 1'b0;
      end else begin
        out_ready = (next_random(sink_state) % 100) >= sink_stall_percent;
      end
    end else begin
      out_ready = 1'b1;
    end
  end

  function automatic string channel_list(input logic [255:0] got, input logic [255:0] expected);
    string text = "";
    for (int pixel = 0; pixel < 2; pixel++)
      for (int k = 0; k < 16; k++)
        if (got[128 * pixel + 8 * k +: 8] !== expected[128 * pixel + 8 * k +: 8])
          text = {text, $sformatf(" px%0d.k%0d=%0d/%0d", pixel, k,
                                  $signed(got[128 * pixel + 8 * k +: 8]), $signed(expected[128 * pixel + 8 * k +: 8]))};
    return text;
  endfunction

  task automatic check_beat();
    logic [256:0] expected;
    int row;
    int pair;
    int wide_index;
    expected = out_beats[out_base + out_received];
    row = out_received / BEATS_PER_ROW;
    pair = out_received % BEATS_PER_ROW;
    if (out_data !== expected[255:0] || out_last !== expected[256])
      fail($sformatf("%s beat %0d (row %0d, pixels %0d-%0d): out_last %b/%b, got/expected:%s",
                     run_name, out_received, row, 2 * pair, 2 * pair + 1, out_last, expected[256],
                     channel_list(out_data, expected[255:0])));

    // kept beats of a stripe against the wide frame
    if (wide_stripe == 0 && pair < BEATS_PER_ROW - 1) wide_index = row * WIDE_BEATS_PER_ROW + pair;
    else if (wide_stripe == 1 && pair > 0) wide_index = row * WIDE_BEATS_PER_ROW + BEATS_PER_ROW - 2 + pair;
    else wide_index = -1;
    if (wide_index >= 0 && out_data !== wide_beats[wide_index])
      fail($sformatf("%s beat %0d (row %0d, pixels %0d-%0d) differs from the wide frame:%s",
                     run_name, out_received, row, 2 * pair, 2 * pair + 1, channel_list(out_data, wide_beats[wide_index])));
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_held && !core_reset_seen && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last))
        fail($sformatf("%s beat %0d changed while out_ready was low", run_name, out_received));
      out_held = 1'b0;
      core_reset_seen = 1'b0;
      if (out_valid === 1'b1) begin
        if (forbid_output) fail("output beat while no input was given");
        if (out_received >= out_total)
          fail($sformatf("out_valid high with no beat expected (%0d of %0d beats taken)", out_received, out_total));
        if (out_ready) begin
          check_beat();
          if (out_received % BEATS_PER_BAND == 0 && out_received / BEATS_PER_BAND < MAX_BANDS) begin
            band_cycle[out_received / BEATS_PER_BAND] = cycle;
            band_time[out_received / BEATS_PER_BAND] = $realtime;
            if (source_mode == FLOW_PACED) pace_on = 1'b1;
          end
          last_beat_cycle = cycle;
          out_received = out_received + 1;
        end else begin
          out_held = 1'b1;
          held_data = out_data;
          held_last = out_last;
        end
      end
    end
  end

  // reset monitors
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    if (checking) begin
      #0.001;
      if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high after rst_n fell");
    end
  end

  always @(posedge clk) begin
    if (checking && !rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0)) fail("in_ready or out_valid high during the core reset");
  end

  // the core has left reset at the second edge after rst_n rises
  bit core_in_reset = 1'b1;
  bit core_release_edge = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      core_release_edge <= 1'b0;
    end else if (!core_release_edge) begin
      core_release_edge <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  always @(negedge csr_rst_n) begin
    if (checking) begin
      #0.001;
      if (csr_ack !== 1'b0) fail("csr_ack high after csr_rst_n fell");
    end
  end

  // register port protocol
  typedef enum int {CSR_IDLE, CSR_REQUESTED, CSR_ACKED, CSR_RELEASED} csr_phase_t;
  csr_phase_t csr_phase = CSR_IDLE;
  bit core_in_reset_before = 1'b1;

  always @(posedge csr_clk) begin
    if (checking) begin
      if ($isunknown(csr_ack)) fail("csr_ack is unknown");
      if (!csr_rst_n) begin
        if (csr_ack !== 1'b0) fail("csr_ack high during the register-port reset");
        csr_phase = CSR_IDLE;
      end else begin
        case (csr_phase)
          CSR_IDLE: begin
            if (csr_ack) fail("csr_ack high with no transfer");
            if (csr_req) csr_phase = CSR_REQUESTED;
          end
          CSR_REQUESTED: begin
            if (csr_ack && core_in_reset_before) fail("register transfer acknowledged while the core is in reset");
            if (csr_ack) csr_phase = CSR_ACKED;
          end
          CSR_ACKED: begin
            if (!csr_ack && csr_req) fail("csr_ack fell while csr_req was high");
            if (!csr_req) csr_phase = csr_ack ? CSR_RELEASED : CSR_IDLE;
          end
          default: begin
            if (csr_req) fail("csr_req raised before csr_ack fell");
            if (!csr_ack) csr_phase = CSR_IDLE;
          end
        endcase
      end
    end

    // csr_ack seen at this edge rose at the one before
    core_in_reset_before = core_in_reset;
  end

  // transfer length in csr_clk cycles, from csr_req rising to csr_ack rising
  // a reset during the transfer stretches it by the reset's own length, so that transfer is left out
  bit transfer_open = 1'b0;
  int transfer_cycles = 0;
  int transfer_cycles_max = 0;

  always @(posedge csr_clk) begin
    if (transfer_open) transfer_cycles++;
  end

  always @(posedge csr_req) begin
    transfer_open = csr_rst_n === 1'b1 && rst_n === 1'b1;
    transfer_cycles = 0;
  end

  always @(posedge csr_ack) begin
    if (transfer_open && transfer_cycles > transfer_cycles_max) transfer_cycles_max = transfer_cycles;
    transfer_open = 1'b0;
  end

  always @(negedge rst_n or negedge csr_rst_n) transfer_open = 1'b0;

  // register master
  task automatic away_from_csr_edge();
    while ($realtime - csr_edge_time < 0.05 || $realtime - csr_edge_time > csr_half_period - 0.05) #0.1;
  endtask

  // with csr_back_to_back the master lowers csr_req just after the edge at which it sees
  // csr_ack, and raises the next request just after the edge at which it sees csr_ack low
  bit csr_back_to_back = 1'b0;
  realtime csr_free_time = -1.0;

  // request phase and release phase of a transfer, each waiting at most CSR_TIMEOUT cycles
  task automatic raise_csr_request(input bit write, input logic [11:0] addr, input logic [31:0] data);
    csr_write = write;
    csr_addr = addr;
    csr_wdata = data;
    csr_req = 1'b1;
  endtask

  task automatic wait_csr_ack(input logic level, input bit first_edge, input string what);
    int waited;
    waited = 0;
    if (first_edge) begin
      @(posedge csr_clk);
      waited++;
    end
    while (csr_ack !== level) begin
      if (waited >= CSR_TIMEOUT) fail(what);
      @(posedge csr_clk);
      waited++;
    end
  endtask

  task automatic csr_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, input bit at_once = 1'b0);
    if (at_once) away_from_csr_edge();
    else if (csr_back_to_back && $realtime == csr_free_time) #0.1;
    else @(negedge csr_clk);
    raise_csr_request(write, addr, data);
    wait_csr_ack(1'b1, 1'b1, $sformatf("register transfer to 0x%03h not acknowledged", addr));
    rdata = csr_rdata;
    if (csr_back_to_back) #0.1;
    else @(negedge csr_clk);
    csr_req = 1'b0;
    wait_csr_ack(1'b0, 1'b1, $sformatf("csr_ack of the transfer to 0x%03h stuck high", addr));
    csr_free_time = $realtime;
  endtask

  task automatic csr_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    csr_transfer(1'b1, addr, data, unused);
  endtask

  task automatic csr_read_word(input logic [11:0] addr, output logic [31:0] data);
    csr_transfer(1'b0, addr, '0, data);
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read_word(addr, data);
    if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic status_expect(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read_word(ADDR_STATUS, data);
    if ((data & mask) !== expected) fail($sformatf("%s: STATUS is 0x%02h", what, data));
  endtask

  // run control
  task automatic program_layer();
    csr_write_word(ADDR_LAYER, setup[6]);
    csr_write_word(ADDR_HEIGHT, setup[7]);
    for (int k = 0; k < 16; k++) begin
      csr_write_word(ADDR_BIAS + 12'(k), setup[8 + k]);
      csr_write_word(ADDR_QUANT + 12'(k), setup[24 + k]);
    end
    csr_expect(ADDR_LAYER, setup[6], "layer read back");
    csr_expect(ADDR_HEIGHT, setup[7], "height read back");
  endtask

  task automatic program_channels();
    csr_write_word(ADDR_LAYER, setup[6]);
    csr_write_word(ADDR_HEIGHT, setup[7]);
    for (int k = 0; k < case_out_channels; k++) begin
      csr_write_word(ADDR_BIAS + 12'(k), setup[8 + k]);
      csr_write_word(ADDR_QUANT + 12'(k), setup[24 + k]);
    end
  endtask

  task automatic arm_streams(input bit feed);
    source_enable = 1'b0;
    @(negedge clk);
    @(posedge clk);
    run_name = case_name;
    run_in_channels = case_in_channels;
    run_groups = (case_out_channels + 3) / 4;
    run_bands = (case_height + 1) / 2;
    in_accepted = 0;
    in_total = case_run_count;
    in_limit = case_in_count;
    out_received = 0;
    out_total = case_out_count;
    pace_on = 1'b0;
    pace_timer = 0;
    pace_credits = 0;
    pace_period = 2 * run_groups * run_in_channels;
    for (int band = 0; band < MAX_BANDS; band++) band_cycle[band] = 0;
    source_enable = feed;
  endtask

  task automatic start_run(input bit feed = 1'b1, input logic [31:0] extra = '0);
    logic [31:0] unused;
    arm_streams(feed);
    run_start_request = cycle;
    csr_transfer(1'b1, ADDR_CTRL, CTRL_START | (case_load_weights ? CTRL_LOAD_WEIGHTS : '0) | extra, unused);
    run_start_ack = cycle;
    status_expect(STATUS_BUSY | STATUS_DONE, STATUS_BUSY, {run_name, " after START"});
  endtask

  task automatic finish_run();
    logic [31:0] status;
    logic [31:0] perf_run;
    int reads;
    longint active;
    wait (out_received >= out_total);
    if (in_accepted != in_total) fail($sformatf("%s: %0d input beats accepted, expected %0d", run_name, in_accepted, in_total));
    reads = 0;
    do begin
      csr_read_word(ADDR_STATUS, status);
      reads++;
    end while ((status & (STATUS_BUSY | STATUS_DONE)) != STATUS_DONE && reads < 4);
    if ((status & (STATUS_BUSY | STATUS_DONE)) != STATUS_DONE) fail($sformatf("%s: STATUS is 0x%02h after the last beat", run_name, status));

    active = longint'(run_bands) * 64 * run_groups * run_in_channels;
    csr_expect(ADDR_PERF_ACTIVE, 32'(active), {run_name, " PERF_ACTIVE"});
    csr_read_word(ADDR_PERF_RUN, perf_run);
    if (longint'(perf_run) < last_beat_cycle - run_start_ack || longint'(perf_run) > last_beat_cycle - run_start_request + 8)
      fail($sformatf("%s: PERF_RUN is %0d, outside %0d to %0d", run_name, perf_run,
                     last_beat_cycle - run_start_ack, last_beat_cycle - run_start_request + 8));
    $display("run %s: %0d input and %0d output beats checked, %0d busy cycles", run_name, in_accepted, out_received, perf_run);
    for (int band = 1; band < run_bands; band++) $display("  band %0d first beat %0d cycles after band %0d", band, band_cycle[band] - band_cycle[band - 1], band - 1);
    if (run_bands > 1)
      $display("run %s: %0.4f cycles per pass and channel", run_name,
               real'(band_cycle[run_bands - 1] - band_cycle[0]) / real'((run_bands - 1) * 64 * run_groups) / real'(run_in_channels));
    source_enable = 1'b0;
  endtask

  task automatic play_case(input string name, input bit feed = 1'b1);
    load_setup(name);
    load_beats(name);
    program_layer();
    start_run(feed);
    finish_run();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // power-on reset, at least 16 core cycles and 4 csr_clk cycles at any clock setting
  task automatic power_on_reset();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    fork
      wait_cycles(16);
      repeat (4) @(posedge csr_clk);
    join
    checking = 1'b1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || csr_ack !== 1'b0) fail("an output is high during the power-on reset");
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    @(negedge csr_clk);
    #0.3 csr_rst_n = 1'b1;
    wait_cycles(4);
    csr_expect(ADDR_ID, ID_VALUE, "ID after reset");
    status_expect('1, '0, "STATUS after reset");
  endtask

  // tests
  task automatic test_workload();
    real rate;
    watchdog_cycles = 80000;
    play_case("workload");
    rate = real'(band_cycle[run_bands - 1] - band_cycle[0]) / real'((run_bands - 1) * 64 * run_groups) / real'(run_in_channels);
    $display("FIGURE pass_cycles_per_channel %0.4f", rate);
    $display("FIGURE full_window_start_ns %0.3f", band_time[0]);
    $display("FIGURE full_window_end_ns %0.3f", band_time[run_bands - 1]);
    if (rate > 1.0) fail($sformatf("pass rate %0.4f cycles per channel is above 1.0", rate));
  endtask

  task automatic test_half();
    logic [31:0] run_start;
    logic [31:0] active_start;
    logic [31:0] run_end;
    logic [31:0] active_end;
    longint window;
    real busy;
    watchdog_cycles = 200000;
    load_setup("half");
    load_beats("half");
    program_layer();
    source_mode = FLOW_PACED;
    start_run();

    // window from band 3 to band 5, after the head start is used up and before the last band, which needs one row less
    wait (out_received > 3 * BEATS_PER_BAND);
    csr_read_word(ADDR_PERF_RUN, run_start);
    csr_read_word(ADDR_PERF_ACTIVE, active_start);
    wait (out_received > 5 * BEATS_PER_BAND);
    csr_read_word(ADDR_PERF_RUN, run_end);
    csr_read_word(ADDR_PERF_ACTIVE, active_end);
    busy = real'(active_end - active_start) / real'(run_end - run_start);
    window = band_cycle[5] - band_cycle[3];
    if (longint'(run_end - run_start) < window - 100 || longint'(run_end - run_start) > window + 100)
      fail($sformatf("PERF_RUN advanced %0d cycles in a window of %0d", run_end - run_start, window));
    finish_run();
    $display("FIGURE busy_fraction %0.4f", busy);
    $display("FIGURE half_window_start_ns %0.3f", band_time[3]);
    $display("FIGURE half_window_end_ns %0.3f", band_time[5]);
  endtask

  task automatic test_idle();
    realtime window_start;
    watchdog_cycles = 40000;
    load_setup("idle");
    load_beats("idle");
    program_layer();
    start_run(1'b0);
    wait_cycles(100);
    forbid_output = 1'b1;
    window_start = $realtime;
    wait_cycles(3000);
    forbid_output = 1'b0;
    $display("FIGURE idle_window_start_ns %0.3f", window_start);
    $display("FIGURE idle_window_end_ns %0.3f", $realtime);
    status_expect(STATUS_BUSY | STATUS_DONE, STATUS_BUSY, "idle run");
    if (in_accepted != 0 || out_received != 0) fail("beats moved while idle");
    source_enable = 1'b1;
    finish_run();
  endtask

  task automatic test_stall();
    watchdog_cycles = 100000;
    source_state = 32'h9E37_79B9 ^ seed;
    sink_state = 32'h7F4A_7C15 ^ (seed * 32'd2654435761);
    void'(next_random(source_state));
    void'(next_random(sink_state));
    source_mode = FLOW_RANDOM;
    sink_mode = FLOW_RANDOM;
    source_gap_percent = 20 + int'(next_random(source_state) % 50);
    sink_stall_percent = 20 + int'(next_random(sink_state) % 50);
    $display("stall seed %0d: %0d%% input gaps, %0d%% output stalls", seed, source_gap_percent, sink_stall_percent);
    play_case("stall_wide");
    play_case("stall_narrow");
  endtask

  task automatic test_odd();
    watchdog_cycles = 80000;
    csr_expect(ADDR_ID, ID_VALUE, "ID");
    csr_write_word(12'h005, 32'hFFFF_FFFF);
    csr_expect(12'h005, '0, "unused address");
    csr_expect(12'hFFF, '0, "unused address");
    csr_expect(ADDR_CTRL, '0, "CTRL");
    csr_write_word(ADDR_ID, '0);
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
    csr_write_word(ADDR_STATUS, '1);
    status_expect('1, '0, "STATUS after a write");

    // a repeated START is ignored, and the next layer is written while the run is busy
    // HEIGHT is also written ahead of LAYER, so the new height is already in place at the
    // LAYER write, which must not reach the run either
    load_setup("odd_k16");
    load_beats("odd_k16");
    program_layer();
    start_run();
    csr_write_word(ADDR_CTRL, CTRL_START | CTRL_LOAD_WEIGHTS);
    load_setup("odd_k5");
    csr_write_word(ADDR_HEIGHT, setup[7]);
    program_layer();
    finish_run();

    load_setup("odd_k5");
    load_beats("odd_k5");
    start_run();
    finish_run();
    play_case("odd_small");
  endtask

  task automatic test_stripes();
    watchdog_cycles = 80000;
    $readmemh("tests/cases/stripes_wide/output.hex", wide_beats);
    wide_stripe = 0;
    play_case("stripes_left");
    wide_stripe = 1;
    play_case("stripes_right");
    wide_stripe = -1;
  endtask

  task automatic core_reset_pulse(input int hold_cycles);
    rst_n = 1'b0;
    in_total = in_accepted;
    out_total = out_received;
    source_enable = 1'b0;
    wait_cycles(hold_cycles);
    @(negedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  // the case holds the first beats of a weight load, and a core reset ends the run once they
  // are written, so the weights that stay stored are those of every beat taken
  task automatic cut_weight_load(input string name);
    load_setup(name);
    load_input(name);
    case_run_count = (case_out_channels + 3) / 4 * case_in_channels * 12 + BEATS_PER_ROW * case_height;
    csr_write_word(ADDR_LAYER, setup[6]);
    csr_write_word(ADDR_HEIGHT, setup[7]);
    start_run();
    wait (in_accepted >= case_in_count);
    wait_cycles(40);
    if (in_accepted != case_in_count) fail($sformatf("%s: %0d weight beats taken before the cut", name, in_accepted));
    @(negedge clk);
    core_reset_pulse(4);
    wait_cycles(3);
  endtask

  task automatic reset_during_access(input int delay, input int hold_cycles, input bit write_access);
    logic [31:0] data;
    logic [31:0] value;
    int stage_at_reset;
    value = 32'h5A00_0000 | 32'(delay);
    fork
      if (write_access) csr_write_word(ADDR_BIAS + 12'd3, value);
      else csr_read_word(ADDR_ID, data);
      begin
        wait (csr_req === 1'b1);
        wait_cycles(delay);
        #0.31;
        stage_at_reset = csr_ack ? 1 : csr_req ? 0 : 2;
        core_reset_pulse(hold_cycles);
      end
    join

    // a write not yet acknowledged is performed after the reset, an acknowledged one is reset
    $display("core reset %0d cycles into a %s: %s", delay, write_access ? "write" : "read",
             stage_at_reset == 0 ? "before csr_ack" : stage_at_reset == 1 ? "with csr_ack high" : "after the transfer");
    if (write_access) begin
      csr_read_word(ADDR_BIAS + 12'd3, data);
      if (stage_at_reset == 0 ? data !== value : data !== '0)
        fail($sformatf("write interrupted by a core reset %0d cycles in: BIAS[3] reads 0x%08h", delay, data));
    end else if (data !== ID_VALUE) begin
      fail($sformatf("read of ID interrupted by a core reset %0d cycles in returned 0x%08h", delay, data));
    end
    csr_expect(ADDR_LAYER, '0, "read after a core reset during an access");
    csr_write_word(ADDR_QUANT + 12'd2, (value ^ 32'h00FF_00FF) & 32'h003F_FFFF);
    csr_expect(ADDR_QUANT + 12'd2, (value ^ 32'h00FF_00FF) & 32'h003F_FFFF, "access after a core reset during an access");
  endtask

  // a write whose csr_req stays high hold_cycles after csr_ack, with a core reset in the
  // csr_clk cycle lead_cycles before the one in which csr_req falls, offset cycles from its middle
  task automatic held_write_reset(input logic [11:0] addr, input logic [31:0] data, input int hold_cycles,
                                  input int lead_cycles, input real offset, input int pulse);
    @(negedge csr_clk);
    raise_csr_request(1'b1, addr, data);
    wait_csr_ack(1'b1, 1'b1, $sformatf("register transfer to 0x%03h not acknowledged", addr));

    fork
      begin
        repeat (hold_cycles) @(posedge csr_clk);
        @(negedge csr_clk);
        csr_req = 1'b0;
      end
      begin
        #((real'(hold_cycles - lead_cycles) + 0.5 + offset) * csr_period_ns);
        core_reset_pulse(pulse);
      end
    join

    wait_csr_ack(1'b0, 1'b1, $sformatf("csr_ack of the transfer to 0x%03h stuck high", addr));
    csr_free_time = $realtime;
  endtask

  // acknowledged writes ended by a core reset
  task automatic held_write_resets(input int hold_cycles, input int lead_cycles, input real offset,
                                   input int pulse, input int point);
    logic [11:0] addr;
    logic [31:0] mask;
    string what;
    what = $sformatf("csr_req held %0d cycles past csr_ack, core reset of %0d cycles at %0.3f csr_clk cycles from its fall",
                     hold_cycles, pulse, offset - real'(lead_cycles));

    // the run may take input until the reset ends it
    run_name = {"START with ", what};
    in_total = in_accepted + BEATS_PER_ROW;
    held_write_reset(ADDR_CTRL, CTRL_START | CTRL_LOAD_WEIGHTS, hold_cycles, lead_cycles, offset, pulse);
    status_expect('1, '0, {"START with ", what});
    held_write_reset(ADDR_CTRL, CTRL_BIST_START, hold_cycles, lead_cycles, offset, pulse);
    status_expect('1, '0, {"BIST_START with ", what});

    case (point % 4)
      0: {addr, mask} = {ADDR_LAYER, 32'h0001_0F1F};
      1: {addr, mask} = {ADDR_HEIGHT, 32'h0000_0FFF};
      2: {addr, mask} = {ADDR_BIAS + 12'(point % 16), 32'hFFFF_FFFF};
      default: {addr, mask} = {ADDR_QUANT + 12'(point % 16), 32'h003F_FFFF};
    endcase
    held_write_reset(addr, (32'h9E37_79B9 * 32'(point + 1) & mask) | 32'h1, hold_cycles, lead_cycles, offset, pulse);
    csr_expect(addr, '0, {"write with ", what});
  endtask

  // a load of the case's kernel A (base 0) or B, cut by a core reset delay cycles after the edge
  // that accepted its last beat; a complete load goes on into the row's pixels
  task automatic drain_load(input int base, input int beats, input int delay, input int pulse);
    int weight_beats;
    weight_beats = (case_out_channels + 3) / 4 * case_in_channels * 12;
    csr_write_word(ADDR_LAYER, setup[6]);
    csr_write_word(ADDR_HEIGHT, setup[7]);
    case_name = $sformatf("weight_drain (load of kernel %s cut after %0d beats)", base == 0 ? "A" : "B", beats);
    case_load_weights = 1'b1;
    case_in_count = weight_beats + BEATS_PER_ROW;
    case_run_count = case_in_count;
    case_out_count = 0;
    in_base = base;
    arm_streams(1'b0);
    if (beats < weight_beats) in_limit = beats;
    csr_write_word(ADDR_CTRL, CTRL_START | CTRL_LOAD_WEIGHTS);
    @(negedge clk);
    source_enable = 1'b1;
    wait (in_accepted >= beats);
    #((real'(delay) + 0.3) * period_ns);
    core_reset_pulse(pulse);
    in_base = 0;
  endtask

  // loads of kernel B over kernel A cut by a core reset 0 to 16 cycles after their last beat,
  // each followed by a run without LOAD_WEIGHTS on the weights stored
  task automatic weight_drain();
    int cuts [8];
    int weight_beats;
    int out_count;
    for (int index = 0; index < 8; index++) cuts[index] = 0;
    load_setup("weight_drain");
    load_beats("weight_drain");
    $readmemh("tests/cases/weight_drain/cuts.hex", cuts);
    weight_beats = (case_out_channels + 3) / 4 * case_in_channels * 12;
    out_count = case_out_count;

    case_name = "weight_drain (kernel A)";
    program_channels();
    start_run();
    finish_run();

    for (int index = 0; index < 8 && cuts[index] > 0; index++) begin
      for (int delay = 0; delay <= 16; delay++) begin
        // kernel A back in place with the reset long after its last beat, so that every lost beat of B shows
        drain_load(0, cuts[index], 40, 4);
        drain_load(weight_beats + BEATS_PER_ROW, cuts[index], delay, 1 + (delay + 3 * index) % 10);

        case_name = $sformatf("weight_drain (%0d beats of kernel B, core reset %0d cycles after the last)", cuts[index], delay);
        case_load_weights = 1'b0;
        case_in_count = BEATS_PER_ROW;
        case_run_count = BEATS_PER_ROW;
        case_out_count = out_count;
        in_base = weight_beats;
        out_base = (index + 1) * out_count;
        program_channels();
        start_run();
        finish_run();
        in_base = 0;
        out_base = 0;
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int iteration;
    bit write_access;
    watchdog_cycles = 400000;

    // reset in mid-traffic, with input still coming and output running
    load_setup("reset_core_cut");
    load_beats("reset_core_cut");
    program_layer();
    start_run();
    wait (out_received >= 100);
    do @(posedge clk); while (!(in_ready === 1'b1 && out_valid === 1'b1) && out_received < 1000);
    if (in_accepted >= in_total) fail("the input of the cut run ended before the reset");
    if (!(in_ready === 1'b1 && out_valid === 1'b1)) fail("in_ready and out_valid never high together");
    #0.23;
    core_reset_pulse(12);

    // an access and a beat in the first cycle after the reset ends
    load_setup("reset_core_after");
    load_beats("reset_core_after");
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    arm_streams_now();
    csr_transfer(1'b1, ADDR_LAYER, setup[6], data, 1'b1);
    csr_expect(ADDR_LAYER, setup[6], "LAYER written in the first cycle after the core reset");
    status_expect('1, '0, "STATUS after the core reset");
    csr_expect(ADDR_BIAS + 12'd1, '0, "BIAS[1] after the core reset");
    if (in_accepted != 0) fail("a beat was accepted with no run");
    program_layer();
    start_run_armed();
    finish_run();

    // core reset during a register access
    iteration = 0;
    for (int delay = 0; delay < 132; delay += (delay >= 36 && delay < 84) ? 2 : 6) begin
      write_access = iteration % 2 == 0;
      iteration++;
      reset_during_access(delay, iteration % 5 == 0 ? 60 : 1 + iteration % 8, write_access);
    end

    // core reset after an acknowledge, csr_req held or falling
    for (int lead = 0; lead <= 6; lead++)
      for (int quarter = 0; quarter < 4; quarter++)
        held_write_resets(8, lead, (real'(quarter) - 1.5) / 4.0, 1 + (4 * lead + quarter) % 8, 4 * lead + quarter);
    for (int pulse = 1; pulse <= 8; pulse++) held_write_resets(0, 0, (real'(pulse % 4) - 1.5) / 4.0, pulse, pulse);

    // weight loads cut by a core reset, each inside a lane word, then a run on what they left
    play_case("weight_full");
    for (int cut = 0; cut < 4; cut++) cut_weight_load($sformatf("weight_cut_%0d", cut));
    play_case("weight_mixed");

    // weight loads cut just after their last beat
    weight_drain();

    // a complete run after all of it
    play_case("reset_core_after");
  endtask

  task automatic arm_streams_now();
    run_name = case_name;
    run_in_channels = case_in_channels;
    run_groups = (case_out_channels + 3) / 4;
    run_bands = (case_height + 1) / 2;
    in_accepted = 0;
    in_total = 0;
    in_limit = case_in_count;
    out_received = 0;
    out_total = 0;
    pace_on = 1'b0;
    source_junk_after_end = 1'b0;
    in_valid = 1'b1;
    in_data = in_beats[in_base];
  endtask

  task automatic start_run_armed();
    logic [31:0] unused;
    in_total = case_in_count;
    out_total = case_out_count;
    source_enable = 1'b1;
    run_start_request = cycle;
    csr_transfer(1'b1, ADDR_CTRL, CTRL_START | (case_load_weights ? CTRL_LOAD_WEIGHTS : '0), unused);
    run_start_ack = cycle;
    source_junk_after_end = 1'b1;
  endtask

  task automatic csr_reset_pulse(input int hold_cycles);
    csr_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge csr_clk);
    @(negedge csr_clk);
    #0.3 csr_rst_n = 1'b1;
  endtask

  // START followed by BIAS and QUANT writes from the last channel down, each request raised
  // just after the edge at which csr_ack of the one before was seen low
  task automatic start_with_rewrites();
    arm_streams(1'b0);
    csr_back_to_back = 1'b1;
    run_start_request = cycle;
    csr_write_word(ADDR_CTRL, CTRL_START | (case_load_weights ? CTRL_LOAD_WEIGHTS : '0));
    run_start_ack = cycle;
    for (int k = case_out_channels - 1; k >= 0; k--) begin
      // a scale of one without a shift saturates nearly every output
      csr_write_word(ADDR_QUANT + 12'(k), setup[24 + k] == 32'h1 ? 32'h0001_0003 : 32'h1);
      csr_write_word(ADDR_BIAS + 12'(k), setup[8 + k] ^ 32'h4000_0000);
    end
    csr_back_to_back = 1'b0;
    source_enable = 1'b1;
  endtask

  task automatic test_reset_csr();
    logic [31:0] data;
    watchdog_cycles = 60000;
    load_setup("reset_csr");
    load_beats("reset_csr");
    csr_back_to_back = 1'b1;
    program_layer();
    start_with_rewrites();
    wait (out_received >= 16);

    // write held across the reset, reset before the acknowledge
    fork
      csr_write_word(ADDR_QUANT + 12'd2, 32'h0013_BEEF);
      begin
        wait (csr_req === 1'b1);
        @(posedge csr_clk);
        @(posedge csr_clk);
        #0.7;
        if (csr_ack !== 1'b0) fail("csr_ack too early for this test");
        csr_reset_pulse(4);
      end
    join
    csr_expect(ADDR_QUANT + 12'd2, 32'h0013_BEEF, "write held across the register-port reset");

    // reset while the acknowledge is high
    fork
      csr_write_word(ADDR_QUANT + 12'd3, 32'h0021_CAFE);
      begin
        wait (csr_ack === 1'b1);
        #0.5;
        csr_reset_pulse(3);
      end
    join
    csr_expect(ADDR_QUANT + 12'd3, 32'h0021_CAFE, "write acknowledged before the register-port reset");

    // the registers keep their values
    csr_expect(ADDR_LAYER, setup[6], "LAYER after the register-port reset");
    csr_expect(ADDR_HEIGHT, setup[7], "HEIGHT after the register-port reset");
    csr_expect(ADDR_BIAS + 12'd5, setup[8 + 5], "BIAS[5] after the register-port reset");
    csr_expect(ADDR_QUANT + 12'd7, setup[24 + 7], "QUANT[7] after the register-port reset");

    // an access in the first cycle after the reset ends
    csr_reset_pulse(5);
    @(posedge csr_clk);
    @(posedge csr_clk);
    csr_write_word(ADDR_BIAS + 12'd0, 32'h8000_0001);
    csr_expect(ADDR_BIAS + 12'd0, 32'h8000_0001, "write in the first cycle after the register-port reset");
    csr_reset_pulse(2);
    @(posedge csr_clk);
    @(posedge csr_clk);
    csr_expect(ADDR_ID, ID_VALUE, "read in the first cycle after the register-port reset");
    if (out_received >= out_total) fail("the run ended before the register-port resets were done");
    finish_run();

    // in test mode the reset pins act directly
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(4);
    @(negedge csr_clk);
    #0.3 csr_rst_n = 1'b1;
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    status_expect('1, '0, "STATUS after the resets in test mode");
    play_case("odd_small");
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    @(negedge csr_clk);
    #0.3 csr_rst_n = 1'b1;
    @(negedge clk);
    #0.1 rst_n = 1'b1;
    csr_expect(ADDR_ID, ID_VALUE, "ID after leaving test mode");
    $display("FIGURE csr_transfer_cycles_max %0d", transfer_cycles_max);
  endtask

  // with faulty macros every one of the 76 fail flags is expected high
  task automatic wait_bist(input longint begin_cycle, output longint length, input bit faulty = 1'b0);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      wait_cycles(40);
      csr_read_word(ADDR_STATUS, status);
      polls++;
      if (polls > 2000) fail("BIST_DONE never rose");
    end while (!(status & STATUS_BIST_DONE));
    length = cycle - begin_cycle;
    $display("BIST done within %0d cycles", length);
    if (length < 10 * 256) fail($sformatf("BIST_DONE high %0d cycles after BIST_START, before the 2560 operations of March C-", length));
    if ((status & (STATUS_BIST_BUSY | STATUS_BIST_FAIL | STATUS_BUSY)) !== (faulty ? STATUS_BIST_FAIL : '0))
      fail($sformatf("STATUS is 0x%02h after BIST%s", status, faulty ? " on faulty macros" : ""));
    csr_expect(ADDR_BIST_FAIL0, faulty ? '1 : '0, "BIST_FAIL0");
    csr_expect(ADDR_BIST_FAIL1, faulty ? '1 : '0, "BIST_FAIL1");
    csr_expect(ADDR_BIST_FAIL2, faulty ? 32'h0000_0FFF : '0, "BIST_FAIL2");
  endtask

  task automatic test_bist();
    longint begin_cycle;
    longint first_length;
    longint second_length;
    watchdog_cycles = 120000;
    status_expect(STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, '0, "STATUS before BIST");
    begin_cycle = cycle;

    // a core reset stops BIST in every engine, so a run started well within the test's length
    // loads and reads its weights as usual
    csr_write_word(ADDR_CTRL, CTRL_BIST_START);
    status_expect(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_BUSY, "STATUS after BIST_START");
    wait_cycles(100);
    @(negedge clk);
    core_reset_pulse(4);
    wait_cycles(3);
    status_expect('1, '0, "STATUS after a core reset during BIST");
    load_setup("bist_reload");
    load_beats("bist_reload");
    program_channels();
    start_run();
    if (cycle - begin_cycle > 1500) fail("the run after the core reset started too late to meet BIST");
    finish_run();

    begin_cycle = cycle;
    csr_write_word(ADDR_CTRL, CTRL_BIST_START);
    status_expect(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_BUSY, "STATUS after BIST_START");

    // START and BIST_START while BIST runs are ignored, so this BIST takes no longer than the last one
    csr_write_word(ADDR_CTRL, CTRL_START | CTRL_LOAD_WEIGHTS);
    status_expect(STATUS_BUSY | STATUS_DONE | STATUS_BIST_BUSY, STATUS_DONE | STATUS_BIST_BUSY, "START during BIST");
    wait_cycles(1500);
    csr_write_word(ADDR_CTRL, CTRL_BIST_START);
    wait_bist(begin_cycle, first_length);

    // START wins over BIST_START, and BIST_START during the run is ignored
    load_setup("bist_after");
    load_beats("bist_after");
    program_layer();
    start_run(1'b1, CTRL_BIST_START);
    status_expect(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, "START with BIST_START");
    csr_write_word(ADDR_CTRL, CTRL_BIST_START);
    status_expect(STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BUSY, STATUS_BIST_DONE | STATUS_BUSY, "BIST_START during a run");
    finish_run();

    // a second BIST clears BIST_DONE
    begin_cycle = cycle;
    csr_write_word(ADDR_CTRL, CTRL_BIST_START);
    status_expect(STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, STATUS_BIST_BUSY, "STATUS after the second BIST_START");
    wait_bist(begin_cycle, second_length);
    if (first_length > second_length + 200) fail("BIST_START during BIST restarted it");
  endtask

  // with +sram_fault=1 every macro model has a faulty bit, which the first BIST finds in its
  // r1 elements and the second only in its last read, so both must report every macro
  task automatic test_bist_fault();
    longint begin_cycle;
    longint length;
    watchdog_cycles = 30000;
    if (!$test$plusargs("sram_fault")) fail("test=bist_fault needs +sram_fault=1");
    for (int round = 1; round <= 2; round++) begin
      begin_cycle = cycle;
      csr_write_word(ADDR_CTRL, CTRL_BIST_START);

      // no faulty read comes before cycle 1280 of the test, well after this read
      status_expect(STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL, STATUS_BIST_BUSY,
                    $sformatf("STATUS after BIST_START %0d", round));
      wait_bist(begin_cycle, length, 1'b1);
    end
  endtask

  // BIST rounds, each read against +bist_expectN=HEX (N from 1 to +bist_rounds). A gate-level
  // bench that chooses the faulty macros of each round follows bist_round.
  localparam int MACROS = 76;
  int bist_round = 0;

  function automatic string macro_list(input logic [MACROS-1:0] flags);
    string text = "";
    for (int macro = 0; macro < MACROS; macro++)
      if (flags[macro] === 1'b1) text = {text, text == "" ? "" : " ", $sformatf("%0d", macro)};
    return text == "" ? "none" : text;
  endfunction

  task automatic test_bist_map();
    int rounds;
    int polls;
    logic [MACROS-1:0] expected;
    logic [MACROS-1:0] found;
    logic [31:0] status;
    logic [31:0] word;
    if (!$value$plusargs("bist_rounds=%d", rounds)) rounds = 1;
    watchdog_cycles = 5000 * (rounds + 1);
    for (int round = 1; round <= rounds; round++) begin
      if (!$value$plusargs($sformatf("bist_expect%0d=%%h", round), expected))
        fail($sformatf("test=bist_map needs +bist_expect%0d=HEX", round));
      bist_round = round;
      csr_write_word(ADDR_CTRL, CTRL_BIST_START);
      polls = 0;
      do begin
        wait_cycles(40);
        csr_read_word(ADDR_STATUS, status);
        polls++;
        if (polls > 2000) fail("BIST_DONE never rose");
      end while (!(status & STATUS_BIST_DONE));

      csr_read_word(ADDR_BIST_FAIL0, word);
      found[31:0] = word;
      csr_read_word(ADDR_BIST_FAIL1, word);
      found[63:32] = word;
      csr_read_word(ADDR_BIST_FAIL2, word);
      found[MACROS-1:64] = word[MACROS-65:0];
      if (word[31:MACROS-64] !== '0) fail($sformatf("BIST_FAIL2 reads 0x%08h", word));
      if (found !== expected) begin
        $display("BIST round %0d: flags set on macros expected to pass: %s", round, macro_list(found & ~expected));
        $display("BIST round %0d: flags clear on macros expected to fail: %s", round, macro_list(expected & ~found));
        fail($sformatf("BIST round %0d: fail map 0x%019h, expected 0x%019h", round, found, expected));
      end
      if ((status & (STATUS_BUSY | STATUS_BIST_BUSY | STATUS_BIST_FAIL)) !== (expected != '0 ? STATUS_BIST_FAIL : '0))
        fail($sformatf("STATUS is 0x%02h after BIST round %0d", status, round));
      if (expected == '0)
        $display("BIST round %0d: no fail flag set, %0d of %0d macros pass", round, MACROS, MACROS);
      else
        $display("BIST round %0d: %0d fail flags set, exactly those of the faulty macros %s", round,
                 $countones(found), macro_list(found));
    end
    $display("BIST map: %0d of %0d rounds pass", rounds, rounds);
  endtask

  // the first of the next 64 falling edges of csr_clk that comes between fraction and
  // fraction + 0.1 of a core cycle after a rising edge of clk
  task automatic csr_edge_at_core_phase(input real fraction, output bit found);
    real phase;
    found = 1'b0;
    for (int tries = 0; tries < 64 && !found; tries++) begin
      @(negedge csr_clk);
      phase = ($realtime - clk_edge_time) / period_ns;
      found = phase >= fraction && phase < fraction + 0.1;
    end
  endtask

  // a read cut delay ns after csr_req rises by a register-port reset of two csr_clk cycles,
  // unless csr_ack came first; the master holds csr_req across the reset, or lowers it and
  // asks again in the first cycle after
  task automatic read_across_csr_reset(input logic [11:0] addr, input real delay, input bit hold,
                                       output logic [31:0] rdata, output bit reset_done);
    raise_csr_request(1'b0, addr, '0);
    #(delay);
    reset_done = csr_ack !== 1'b1;
    if (reset_done) begin
      csr_rst_n = 1'b0;
      if (!hold) csr_req = 1'b0;
      #(2.0 * csr_period_ns);
      csr_rst_n = 1'b1;
      if (!hold) begin
        @(negedge csr_clk);
        csr_req = 1'b1;
      end
    end

    wait_csr_ack(1'b1, 1'b0, $sformatf("read of 0x%03h across a register-port reset not acknowledged", addr));
    rdata = csr_rdata;
    @(negedge csr_clk);
    csr_req = 1'b0;
    wait_csr_ack(1'b0, 1'b1, $sformatf("csr_ack of the read of 0x%03h stuck high", addr));
    csr_free_time = $realtime;
  endtask

  // HEIGHT written, then read with a register-port reset in its request phase, then writes
  // and reads of BIAS[4] to BIAS[6] and reads of ID, each read returning its own register
  task automatic csr_reset_in_read(input real fraction, input real delay, input bit hold, input int point,
                                   output bit found, output bit reset_done);
    logic [31:0] height;
    logic [31:0] data;
    string what;
    height = 32'((point * 37 + 1) % 4096);
    csr_write_word(ADDR_HEIGHT, height);
    csr_edge_at_core_phase(fraction, found);
    reset_done = 1'b0;
    if (!found) return;

    read_across_csr_reset(ADDR_HEIGHT, delay, hold, data, reset_done);
    if (hold) what = "held across it";
    else what = "lowered and raised again after it";
    what = $sformatf("register-port reset %0.2f ns into a read of HEIGHT, csr_req %s", delay, what);
    if (data !== height) fail($sformatf("%s: HEIGHT reads 0x%08h, expected 0x%08h", what, data, height));
    for (int k = 4; k <= 6; k++) csr_write_word(ADDR_BIAS + 12'(k), 32'hB000_0000 | 32'(point << 4) | 32'(k));
    repeat (2)
      for (int k = 4; k <= 6; k++) csr_expect(ADDR_BIAS + 12'(k), 32'hB000_0000 | 32'(point << 4) | 32'(k), what);
    repeat (2) csr_expect(ADDR_ID, ID_VALUE, what);
  endtask

  // reset times from a quarter cycle after csr_req rises, in steps of half a csr_clk cycle, up
  // to csr_ack, for each phase of the two clocks at csr_req; the master alternates with the step
  task automatic csr_resets_in_reads();
    bit found;
    bit reset_done;
    int point;
    int reads;
    point = 0;
    reads = 0;
    for (int tenth = 0; tenth < 10; tenth++) begin
      found = 1'b1;
      reset_done = 1'b1;
      for (int step = 0; step < 200 && found && reset_done; step++) begin
        csr_reset_in_read(real'(tenth) / 10.0, (0.25 + 0.5 * real'(step)) * csr_period_ns, step % 2 == 1, point,
                          found, reset_done);
        point++;
        if (reset_done) reads++;
      end
    end
    $display("register-port reset in the request phase of %0d reads", reads);
  endtask

  // a core clock below the register clock keeps the completion high for several csr_clk cycles
  // after the request falls, so the next transfer must wait for it to fall
  task automatic test_slow_core();
    logic [31:0] value;
    watchdog_cycles = 120000;
    for (int k = 0; k < 16; k++) begin
      value = 32'h3C00_0000 | 32'(k * 32'h0001_0203);
      csr_write_word(ADDR_BIAS + 12'(k), value);
      csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
      csr_write_word(ADDR_QUANT + 12'(k), value & 32'h003F_FFFF);
      csr_expect(ADDR_BIAS + 12'(k), value, "BIAS read back");
    end
    for (int delay = 0; delay < 24; delay++) reset_during_access(delay, 1 + delay % 3, delay % 2 == 0);
    play_case("odd_small");

    // BIAS and QUANT rewritten behind START
    load_setup("weight_full");
    load_beats("weight_full");
    program_layer();
    start_with_rewrites();
    finish_run();
    csr_expect(ADDR_QUANT + 12'd15, setup[24 + 15] == 32'h1 ? 32'h0001_0003 : 32'h1, "QUANT[15] written after START");

    // register-port resets inside a read, two clock ratios
    csr_resets_in_reads();
    set_clocks(8.0, 3.0);
    csr_resets_in_reads();
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, core clock %0.3f ns", test_name, period_ns);
    if (csr_period_ns != 4.0) $display("register clock %0.3f ns", csr_period_ns);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "half": test_half();
      "idle": test_idle();
      "stall": test_stall();
      "odd": test_odd();
      "stripes": test_stripes();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bist_map": test_bist_map();
      "slow_core": test_slow_core();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    $display("BENCH PASS");
    $finish;
  end

endmodule
