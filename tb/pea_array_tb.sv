`timescale 1ns/1ps

module pea_array_tb;

  localparam int ROWS = 4;
  localparam int COLUMNS = 4;
  localparam int TILE_LATENCY = 9;
  localparam int CONTEXT_LATENCY = 4;
  localparam int START_OFFSET = 4;
  localparam int LAST_STAGES = 9;
  localparam int TAIL_STEPS = TILE_LATENCY * (COLUMNS - 1);
  localparam int MIN_RUN_CYCLES = TAIL_STEPS + 1;
  localparam int IMAGE_WORDS = 65536;
  localparam int QUEUE_WORDS = 4096;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_KERNELS = 64;
  localparam int RECORD_WORDS = 18;
  localparam int KERNEL_HEADER_WORDS = 13;
  localparam int AHB_TIMEOUT = 400;
  localparam int MAX_ERRORS = 25;
  localparam logic [31:0] MAGIC = 32'h5045_4131;

  localparam logic [11:0] COMMIT = 12'h040;
  localparam logic [11:0] CONTROL = 12'h044;
  localparam logic [11:0] SEQ_BODY = 12'h048;
  localparam logic [11:0] SEQ_REPEAT = 12'h04C;
  localparam logic [11:0] SEQ_TAIL = 12'h050;
  localparam logic [11:0] STATUS = 12'h054;
  localparam logic [11:0] ID = 12'h058;
  localparam logic [31:0] ID_VALUE = 32'h0000_1B44;
  localparam logic [31:0] SEQ_TAIL_FIELDS = 32'h000F_00FF;

  localparam logic [31:0] RUNNING = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] REFUSED = 32'h04;
  localparam logic [31:0] ABANDONED = 32'h08;
  localparam logic [31:0] CORE_RESET = 32'h10;
  localparam logic [31:0] STATUS_FIELDS = 32'h1F;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;
  localparam int TIMEOUT = 3;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [127:0] row_in_data = '0;
  logic [3:0] row_in_valid = '0;
  logic [3:0] row_in_ready;
  logic [127:0] row_out_data;
  logic [3:0] row_out_valid;
  logic [3:0] row_out_ready = '0;
  logic array_stall = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  // a single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  pea_array dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .row_in_data   (row_in_data),
    .row_in_valid  (row_in_valid),
    .row_in_ready  (row_in_ready),
    .row_out_data  (row_out_data),
    .row_out_valid (row_out_valid),
    .row_out_ready (row_out_ready),
    .array_stall   (array_stall),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // options and clocks

  string test_name = "smoke";
  real period_ns = 1.0;
  real fabric_period_ns = 2.5;
  real fabric_phase_ns = 0.37;
  real fabric_skew_ns = 0.5;
  real min_reset_ns = 10.0;
  int seed = 1;
  int watchdog_us = 100;
  bit options_read = 1'b0;

  initial begin
    int phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if ($value$plusargs("phase_ps=%d", phase_ps)) fabric_phase_ns = phase_ps / 1000.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    min_reset_ns = 8.0 * period_ns > 4.0 * fabric_period_ns ? 8.0 * period_ns : 4.0 * fabric_period_ns;
    options_read = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // the fabric clock is offset by a fraction of a nanosecond so that no
  // fabric edge meets a core edge
  initial begin
    wait (options_read);
    #(fabric_phase_ns);
    forever begin
      clk_fabric = 1'b1;
      #(fabric_period_ns / 2.0);
      clk_fabric = 1'b0;
      #(fabric_period_ns / 2.0);
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // reporting

  int errors = 0;

  task automatic finish_bench();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
    if (errors >= MAX_ERRORS) finish_bench();
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", core_cycle, $realtime, message);
    finish_bench();
  endtask

  initial begin
    wait (options_read);
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
  end

  // vectors

  logic [31:0] image [IMAGE_WORDS];
  int record_count = 0;
  int kernel_count = 0;
  int record_base [MAX_RECORDS];
  int kernel_base [MAX_KERNELS];

  task automatic load_case(input string name);
    string path;
    int offset;
    path = {"tests/cases/array_", name, ".hex"};
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = 32'h0;
    $readmemh(path, image);
    if (image[0] !== MAGIC) fatal({"cannot read ", path});
    record_count = image[1];
    kernel_count = image[2];
    if (record_count > MAX_RECORDS || kernel_count > MAX_KERNELS) fatal({"too many records or kernels in ", path});
    offset = 3;
    for (int i = 0; i < record_count; i++) begin
      record_base[i] = offset;
      offset += RECORD_WORDS;
    end
    for (int k = 0; k < kernel_count; k++) begin
      kernel_base[k] = offset;
      offset += KERNEL_HEADER_WORDS;
      for (int r = 0; r < ROWS; r++) offset += image[kernel_base[k] + 5 + r] + image[kernel_base[k] + 9 + r];
    end
    if (offset >= IMAGE_WORDS) fatal({"case too large: ", path});
  endtask

  function automatic int kernel_tag(input int k);
    return image[kernel_base[k]];
  endfunction

  function automatic int kernel_aux(input int k);
    return image[kernel_base[k] + 1];
  endfunction

  function automatic int kernel_inputs(input int k, input int r);
    return image[kernel_base[k] + 5 + r];
  endfunction

  function automatic int kernel_outputs(input int k, input int r);
    return image[kernel_base[k] + 9 + r];
  endfunction

  function automatic logic [31:0] kernel_input(input int k, input int r, input int n);
    int offset;
    offset = kernel_base[k] + KERNEL_HEADER_WORDS;
    for (int i = 0; i < r; i++) offset += kernel_inputs(k, i);
    return image[offset + n];
  endfunction

  function automatic logic [31:0] kernel_output(input int k, input int r, input int n);
    int offset;
    offset = kernel_base[k] + KERNEL_HEADER_WORDS;
    for (int i = 0; i < ROWS; i++) offset += kernel_inputs(k, i);
    for (int i = 0; i < r; i++) offset += kernel_outputs(k, i);
    return image[offset + n];
  endfunction

  // row streams

  logic [31:0] send_words [ROWS][QUEUE_WORDS];
  longint accept_cycle [ROWS][QUEUE_WORDS];
  int send_count [ROWS];
  int send_next [ROWS];
  int send_limit [ROWS];

  logic [31:0] expect_words [ROWS][QUEUE_WORDS];
  logic [31:0] expect_other [ROWS][QUEUE_WORDS];
  bit expect_either [ROWS][QUEUE_WORDS];
  logic [31:0] received_words [ROWS][QUEUE_WORDS];
  longint receive_cycle [ROWS][QUEUE_WORDS];
  int expect_count [ROWS];
  int expect_next [ROWS];

  int valid_percent = 100;
  int ready_percent = 100;
  logic [3:0] ready_enable = 4'hF;
  bit streams_on = 1'b0;
  bit quiet_check = 1'b0;
  bit hold_check = 1'b1;
  logic [3:0] in_ready_seen = '0;
  logic [3:0] out_valid_seen = '0;
  logic [31:0] out_data_seen [ROWS];
  longint out_visible_cycle [ROWS];

  task automatic flush_streams();
    for (int r = 0; r < ROWS; r++) begin
      row_in_valid[r] = 1'b0;
      send_count[r] = 0;
      send_next[r] = 0;
      send_limit[r] = 0;
      expect_count[r] = 0;
      expect_next[r] = 0;
    end
  endtask

  task automatic take_word(input int r, input logic [31:0] word, input longint visible);
    int n;
    n = expect_next[r];
    if (n >= expect_count[r]) begin
      fail($sformatf("row %0d: unexpected word %08x", r, word));
      return;
    end
    received_words[r][n] = word;
    receive_cycle[r][n] = visible;
    if (word !== expect_words[r][n] && !(expect_either[r][n] && word === expect_other[r][n])) begin
      if (expect_either[r][n])
        fail($sformatf("row %0d word %0d: expected %08x or %08x, seen %08x", r, n, expect_words[r][n],
                       expect_other[r][n], word));
      else
        fail($sformatf("row %0d word %0d: expected %08x, seen %08x", r, n, expect_words[r][n], word));
    end
    expect_next[r]++;
  endtask

  // words and handshakes are driven and sampled 0.3 of a period after each
  // core edge, so that the values seen are those held until the next edge.
  task automatic stream_cycle();
    longint edge_number;
    bit taken;
    edge_number = core_cycle;
    for (int r = 0; r < ROWS; r++) begin
      if (row_in_valid[r] && in_ready_seen[r]) begin
        accept_cycle[r][send_next[r]] = edge_number;
        send_next[r]++;
        row_in_valid[r] = 1'b0;
      end
      in_ready_seen[r] = row_in_ready[r];
      if (!row_in_valid[r] && send_next[r] < send_limit[r] && send_next[r] < send_count[r]
          && $urandom_range(99) < valid_percent) begin
        row_in_valid[r] = 1'b1;
        row_in_data[32 * r +: 32] = send_words[r][send_next[r]];
      end

      taken = out_valid_seen[r] && row_out_ready[r];
      if (taken) take_word(r, out_data_seen[r], out_visible_cycle[r]);
      else if (out_valid_seen[r] && hold_check && (row_out_valid[r] !== 1'b1
                                                   || row_out_data[32 * r +: 32] !== out_data_seen[r]))
        fail($sformatf("row %0d: word %08x withdrawn before it was taken", r, out_data_seen[r]));
      if (row_out_valid[r] === 1'b1 && (!out_valid_seen[r] || taken)) out_visible_cycle[r] = edge_number;
      out_valid_seen[r] = row_out_valid[r] === 1'b1;
      out_data_seen[r] = row_out_data[32 * r +: 32];
      row_out_ready[r] = ready_enable[r] && $urandom_range(99) < ready_percent;

      if (quiet_check && (row_in_ready[r] !== 1'b0 || row_out_valid[r] !== 1'b0))
        fail($sformatf("row %0d: row_in_ready %b, row_out_valid %b during the core reset", r,
                       row_in_ready[r], row_out_valid[r]));
    end
  endtask

  always begin
    @(posedge clk_core);
    #(period_ns * 0.3);
    if (streams_on) stream_cycle();
  end

  task automatic queue_kernel(input int k, input bit expected = 1'b1);
    for (int r = 0; r < ROWS; r++) begin
      for (int n = 0; n < kernel_inputs(k, r); n++) begin
        send_words[r][send_count[r]] = kernel_input(k, r, n);
        send_count[r]++;
      end
      send_limit[r] = send_count[r];
      if (expected) begin
        for (int n = 0; n < kernel_outputs(k, r); n++) begin
          expect_words[r][expect_count[r]] = kernel_output(k, r, n);
          expect_either[r][expect_count[r]] = 1'b0;
          expect_count[r]++;
        end
      end
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.1);
  endtask

  task automatic wait_outputs(input int timeout_cycles, input string what);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = 1'b0;
      for (int r = 0; r < ROWS; r++) if (expect_next[r] < expect_count[r]) pending = 1'b1;
      if (pending) begin
        core_wait(1);
        waited++;
      end
    end while (pending && waited < timeout_cycles);
    if (pending) begin
      for (int r = 0; r < ROWS; r++)
        if (expect_next[r] < expect_count[r])
          fail($sformatf("%s: row %0d gave %0d of %0d words", what, r, expect_next[r], expect_count[r]));
    end
  endtask

  // AHB-Lite master

  real fabric_ready_time = -1.0;
  int fabric_resets = 0;
  int data_waits = 0;
  logic [31:0] staging_shadow [16];
  logic [11:0] burst_address [24];
  logic [31:0] burst_data [24];

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
    #(fabric_skew_ns);
    fabric_ready_time = $realtime;
  endtask

  task automatic fabric_align();
    if ($realtime != fabric_ready_time) fabric_wait(1);
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd0;
  endtask

  task automatic bus_address(input logic [11:0] address, input bit write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output int result);
    bit ready;
    bit response;
    bit error_first;
    int waits;
    int resets;
    fabric_align();
    resets = fabric_resets;
    bus_address(address, write, size);
    waits = 0;
    do begin
      ready = ahb_hreadyout === 1'b1;
      fabric_wait(1);
      waits++;
    end while (!ready && waits < AHB_TIMEOUT);
    bus_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    error_first = 1'b0;
    response = 1'b0;
    rdata = '0;
    waits = 0;
    if (ready) begin
      forever begin
        ready = ahb_hreadyout === 1'b1;
        response = ahb_hresp === 1'b1;
        rdata = ahb_hrdata;
        fabric_wait(1);
        waits++;
        if (ready || waits >= AHB_TIMEOUT) break;
        error_first = response;
      end
    end
    data_waits = waits - 1;
    ahb_hwdata = '0;
    if (fabric_resets != resets) result = LOST;
    else if (!ready) begin
      result = TIMEOUT;
      fail($sformatf("AHB %s of %03x: no response in %0d cycles", write ? "write" : "read", address, AHB_TIMEOUT));
    end else if (response) begin
      result = ERROR;
      if (!error_first) fail($sformatf("AHB %03x: ERROR without its first, waiting cycle", address));
    end else result = OKAY;
  endtask

  function automatic string result_name(input int result);
    case (result)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      LOST: return "LOST";
      default: return "TIMEOUT";
    endcase
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int expected,
                                input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    int result;
    ahb_transfer(address, 1'b1, size, data, unused, result);
    if (result != expected && result != TIMEOUT)
      fail($sformatf("write %08x to %03x (size %0d): expected %s, seen %s", data, address, size,
                     result_name(expected), result_name(result)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int result;
    ahb_transfer(address, 1'b0, 3'd2, 32'h0, data, result);
    if (result != OKAY && result != TIMEOUT)
      fail($sformatf("read of %03x: expected OKAY, seen %s", address, result_name(result)));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, data,
                     value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic ahb_write_burst(input int count, output bit lost);
    int on_bus;
    int in_data;
    bit bus_valid;
    bit ready;
    bit response;
    int waits;
    int resets;
    fabric_align();
    resets = fabric_resets;
    on_bus = 0;
    bus_valid = count > 0;
    in_data = -1;
    if (bus_valid) bus_address(burst_address[0], 1'b1, 3'd2);
    waits = 0;
    while (bus_valid || in_data >= 0) begin
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      fabric_wait(1);
      waits++;
      if (waits > AHB_TIMEOUT * 4) begin
        fail("AHB write burst: no progress");
        break;
      end
      if (ready) begin
        if (in_data >= 0 && response && fabric_resets == resets)
          fail($sformatf("write of %03x answered ERROR", burst_address[in_data]));
        in_data = bus_valid ? on_bus : -1;
        if (bus_valid) begin
          on_bus++;
          bus_valid = on_bus < count;
        end
        if (bus_valid) bus_address(burst_address[on_bus], 1'b1, 3'd2);
        else bus_idle();
        ahb_hwdata = in_data >= 0 ? burst_data[in_data] : 32'h0;
      end
    end
    bus_idle();
    lost = fabric_resets != resets;
  endtask

  task automatic reset_shadow();
    for (int w = 0; w < 16; w++) staging_shadow[w] = 32'h0;
  endtask

  task automatic read_shadow();
    for (int w = 0; w < 16; w++) read_register(12'(4 * w), staging_shadow[w]);
  endtask

  task automatic stage(input int record);
    int count;
    bit lost;
    logic [31:0] word;
    count = 0;
    for (int w = 0; w < 16; w++) begin
      word = image[record_base[record] + 2 + w];
      if (word !== staging_shadow[w]) begin
        burst_address[count] = 12'(4 * w);
        burst_data[count] = word;
        staging_shadow[w] = word;
        count++;
      end
    end
    if (count > 0) ahb_write_burst(count, lost);
  endtask

  task automatic command(input logic [11:0] address, input logic [31:0] data, output int result);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, 3'd2, data, unused, result);
    if (result == OKAY && (address == COMMIT || data[1:0] != 2'b00) && data_waits < 4)
      fail($sformatf("command to %03x completed after %0d wait states", address, data_waits));
  endtask

  task automatic commit_record(input int record, input int expected);
    int result;
    stage(record);
    command(COMMIT, image[record_base[record] + 1], result);
    if (result != expected)
      fail($sformatf("commit to %0d: expected %s, seen %s", image[record_base[record] + 1],
                     result_name(expected), result_name(result)));
  endtask

  task automatic commit_group(input int group);
    for (int i = 0; i < record_count; i++)
      if (image[record_base[i]] == group) commit_record(i, OKAY);
  endtask

  function automatic int first_record(input int group);
    for (int i = 0; i < record_count; i++) if (image[record_base[i]] == group) return i;
    return -1;
  endfunction

  task automatic write_settings(input int k);
    bit lost;
    burst_address[0] = SEQ_BODY;
    burst_data[0] = image[kernel_base[k] + 2];
    burst_address[1] = SEQ_REPEAT;
    burst_data[1] = image[kernel_base[k] + 3];
    burst_address[2] = SEQ_TAIL;
    burst_data[2] = image[kernel_base[k] + 4];
    ahb_write_burst(3, lost);
  endtask

  task automatic clear_sticky();
    write_register(STATUS, REFUSED | ABANDONED, OKAY);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status & CORE_RESET) != 0 && polls < 100);
    if ((status & CORE_RESET) != 0) fail("STATUS.CORE_RESET stays set after the core reset");
  endtask

  // sequencer runs

  // step 0 is loaded at the fourth edge after the edge that first samples
  // array_stall low, which is returned as release_edge.
  task automatic start_run(output longint release_edge, input bit under_stall = 1'b1, input int prefill = 6,
                           input int expected = OKAY);
    int result;
    if (under_stall) begin
      core_wait(1);
      array_stall = 1'b1;
    end
    command(CONTROL, 32'h1, result);
    if (result != expected)
      fail($sformatf("start: expected %s, seen %s", result_name(expected), result_name(result)));
    release_edge = 0;
    if (under_stall) begin
      core_wait(prefill);
      array_stall = 1'b0;
      release_edge = core_cycle + 1;
    end
  endtask

  task automatic wait_done(input int timeout_cycles = 4000);
    logic [31:0] status;
    longint limit;
    core_wait(MIN_RUN_CYCLES);
    limit = core_cycle + timeout_cycles;
    do read_status(status);
    while (!((status & DONE) != 0 && (status & RUNNING) == 0) && core_cycle < limit);
    if (!((status & DONE) != 0 && (status & RUNNING) == 0))
      fail($sformatf("run not done after %0d cycles, STATUS %08x", timeout_cycles, status));
  endtask

  task automatic run_kernel(input int k, input bit under_stall = 1'b1, input int drain_cycles = 400);
    longint release_edge;
    write_settings(k);
    queue_kernel(k);
    start_run(release_edge, under_stall);
    wait_done();
    wait_outputs(drain_cycles, $sformatf("kernel %0d", k));
  endtask

  // resets

  task automatic power_up(input real length_ns);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    reset_shadow();
    core_wait(4);
    flush_streams();
    streams_on = 1'b1;
    wait_core_ready();
  endtask

  // called just after a core edge. quiet_check runs from the sixth edge after
  // assertion until release, and the next kernel's words are offered from the
  // first cycle after release.
  task automatic core_reset(input real length_ns, input int next_kernel = -1);
    real start;
    start = $realtime;
    hold_check = 1'b0;
    rst_core_n = 1'b0;
    for (int r = 0; r < ROWS; r++) send_limit[r] = send_next[r] + (row_in_valid[r] ? 1 : 0);
    core_wait(6);
    quiet_check = 1'b1;
    #(length_ns - ($realtime - start));
    quiet_check = 1'b0;
    rst_core_n = 1'b1;
    flush_streams();
    if (next_kernel >= 0) queue_kernel(next_kernel);
    hold_check = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input real length_ns);
    rst_fabric_n = 1'b0;
    fabric_resets++;
    #(length_ns);
    rst_fabric_n = 1'b1;
  endtask

  // smoke

  task automatic check_reset_registers();
    expect_register(STATUS, STATUS_FIELDS, 32'h0, "STATUS after reset");
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(SEQ_BODY, 32'hFFFF_FFFF, 32'h0, "SEQ_BODY after reset");
    expect_register(SEQ_REPEAT, 32'hFFFF_FFFF, 32'h0, "SEQ_REPEAT after reset");
    expect_register(SEQ_TAIL, SEQ_TAIL_FIELDS, 32'h0, "SEQ_TAIL after reset");
    for (int w = 0; w < 16; w++) expect_register(12'(4 * w), 32'hFFFF_FFFF, 32'h0, "staging after reset");
  endtask

  task automatic test_smoke();
    logic [31:0] value;
    load_case("smoke");
    power_up(2.0 * min_reset_ns);
    check_reset_registers();

    for (int w = 0; w < 16; w++) begin
      value = $urandom();
      write_register(12'(4 * w), value, OKAY);
      staging_shadow[w] = value;
    end
    for (int w = 0; w < 16; w++) expect_register(12'(4 * w), 32'hFFFF_FFFF, staging_shadow[w], "staging");
    write_register(SEQ_BODY, 32'hA5C3_3C5A, OKAY);
    write_register(SEQ_REPEAT, 32'h1234_FEDC, OKAY);
    write_register(SEQ_TAIL, 32'hFFFF_FFFF, OKAY);
    expect_register(SEQ_BODY, 32'hFFFF_FFFF, 32'hA5C3_3C5A, "SEQ_BODY");
    expect_register(SEQ_REPEAT, 32'hFFFF_FFFF, 32'h1234_FEDC, "SEQ_REPEAT");
    expect_register(SEQ_TAIL, SEQ_TAIL_FIELDS, 32'hFFFF_FFFF, "SEQ_TAIL");
    expect_register(COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT read");
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL read");
    expect_register(12'h05C, 32'hFFFF_FFFF, 32'h0, "unmapped read");
    expect_register(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped read");

    commit_group(0);
    run_kernel(0);

    valid_percent = 60;
    ready_percent = 60;
    run_kernel(1, 1'b0);
    expect_register(STATUS, STATUS_FIELDS, DONE, "STATUS after two runs");
  endtask

  // workload

  task automatic test_workload();
    longint release_edge;
    longint window_start;
    longint window_end;
    int in_base [ROWS];
    int out_base [ROWS];
    int words;
    real rate;
    load_case("workload");
    power_up(2.0 * min_reset_ns);
    commit_group(0);
    run_kernel(0);

    for (int r = 0; r < ROWS; r++) begin
      in_base[r] = send_count[r];
      out_base[r] = expect_count[r];
    end
    write_settings(1);
    queue_kernel(1);
    start_run(release_edge);
    wait_done();
    wait_outputs(400, "workload");

    // from the first word out of the array, when every tile is busy, to the
    // last word taken in, before the drain
    window_start = receive_cycle[0][out_base[0]];
    window_end = accept_cycle[0][send_count[0] - 1];
    for (int r = 1; r < ROWS; r++) begin
      if (receive_cycle[r][out_base[r]] < window_start) window_start = receive_cycle[r][out_base[r]];
      if (accept_cycle[r][send_count[r] - 1] < window_end) window_end = accept_cycle[r][send_count[r] - 1];
    end
    words = 0;
    for (int r = 0; r < ROWS; r++)
      for (int n = in_base[r]; n < send_count[r]; n++)
        if (accept_cycle[r][n] > window_start && accept_cycle[r][n] <= window_end) words++;
    if (window_end <= window_start) fatal("workload: empty measurement window");
    rate = real'(words) / real'(ROWS * (window_end - window_start));
    $display("workload: %0d words over cycles %0d to %0d, every tile one complex MAC per word", words,
             window_start, window_end);
    $display("FIGURE cmac_per_tile_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", (window_start - 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", (window_end - 0.5) * period_ns);
  endtask

  // arithmetic corners at every tile instance

  task automatic test_arithmetic();
    longint release_edge;
    load_case("arithmetic");
    power_up(2.0 * min_reset_ns);
    commit_group(0);
    write_settings(0);
    queue_kernel(0);
    start_run(release_edge);
    wait_done(kernel_inputs(0, 0) + 400);
    wait_outputs(400, "arithmetic");
  endtask

  // latency

  task automatic test_latency();
    longint release_edge;
    int arrival [ROWS][COLUMNS][2];
    longint delay [ROWS][COLUMNS][2];
    int tile_latency;
    int context_latency;
    int worst_tile;
    int worst_context;
    int column;
    int fused;
    int step;
    int marked;
    int downstream;
    load_case("latency");
    power_up(2.0 * min_reset_ns);
    commit_group(0);

    for (int k = 0; k < 8; k++) begin
      column = kernel_tag(k);
      fused = kernel_aux(k) & 1;
      step = kernel_aux(k) >> 8;
      commit_group(1 + k);
      flush_streams();
      write_settings(k);
      queue_kernel(k);
      start_run(release_edge, 1'b1, 12);
      wait_done();
      wait_outputs(400, "latency probe");
      for (int r = 0; r < ROWS; r++) begin
        marked = -1;
        for (int n = 0; n < expect_next[r]; n++)
          if (marked < 0 && received_words[r][n] !== kernel_input(k, r, n)) marked = n;
        if (marked < 0) begin
          fail($sformatf("tile (%0d,%0d): no word was changed by the probe", r, column));
          arrival[r][column][fused] = -1000;
          delay[r][column][fused] = -1000;
        end else begin
          arrival[r][column][fused] = step - marked;
          delay[r][column][fused] = receive_cycle[r][marked] - (release_edge + START_OFFSET + step);
        end
      end
    end

    // tile (r, c) latency is the arrival step at column c + 1 less that at
    // column c. The last column is counted from its S1 to row_out through its
    // own seven stages and the two output buffer registers, which are the
    // known part, and the context latency is what remains of the delay.
    worst_tile = 0;
    worst_context = 0;
    for (int r = 0; r < ROWS; r++) begin
      for (int m = 0; m < 2; m++) begin
        if (arrival[r][0][m] != 0)
          fail($sformatf("row %0d %s: word k meets context step %0d at column 0", r, m ? "fused" : "split",
                         -arrival[r][0][m]));
        for (int c = 0; c < COLUMNS; c++) begin
          if (c < COLUMNS - 1) tile_latency = arrival[r][c + 1][m] - arrival[r][c][m];
          else tile_latency = LAST_STAGES;
          downstream = LAST_STAGES;
          for (int d = c + 1; d < COLUMNS; d++) downstream += arrival[r][d][m] - arrival[r][d - 1][m];
          context_latency = int'(delay[r][c][m]) - downstream;
          $display("tile (%0d,%0d) %s: tile latency %0d, context latency %0d", r, c, m ? "fused" : "split",
                   tile_latency, context_latency);
          if (tile_latency > worst_tile) worst_tile = tile_latency;
          if (context_latency > worst_context) worst_context = context_latency;
          if (tile_latency != TILE_LATENCY)
            fail($sformatf("tile (%0d,%0d) %s: tile latency %0d, specified %0d", r, c, m ? "fused" : "split",
                           tile_latency, TILE_LATENCY));
          if (context_latency != CONTEXT_LATENCY)
            fail($sformatf("tile (%0d,%0d) %s: context latency %0d, specified %0d", r, c,
                           m ? "fused" : "split", context_latency, CONTEXT_LATENCY));
        end
      end
    end
    $display("FIGURE tile_latency_cycles %0d", worst_tile);
    $display("FIGURE context_latency_cycles %0d", worst_context);
  endtask

  // holds

  task automatic test_holds();
    longint release_edge;
    int offset;
    int length;
    int prefill;
    load_case("holds");
    power_up(2.0 * min_reset_ns);
    commit_group(0);
    write_settings(0);

    for (int k = 0; k < kernel_count; k++) begin
      if (kernel_tag(k) != 0) continue;
      queue_kernel(k);
      if (k == 0) begin
        start_run(release_edge);
      end else if (k <= 16) begin
        // array_stall first sampled high at the edge release_edge + offset
        offset = k;
        length = 1 + k % 3;
        start_run(release_edge);
        core_wait(offset);
        array_stall = 1'b1;
        core_wait(length);
        array_stall = 1'b0;
      end else if (k <= 24) begin
        prefill = k - 17;
        for (int r = 0; r < ROWS; r++) send_limit[r] = send_count[r] - kernel_inputs(k, r) + prefill;
        start_run(release_edge, 1'b1, 12);
        core_wait(3 + k % 4);
        for (int r = 0; r < ROWS; r++) send_limit[r] = send_count[r];
      end else begin
        offset = 6 * (k - 25);
        ready_percent = 50;
        start_run(release_edge);
        core_wait(1 + offset);
        ready_enable = 4'h0;
        core_wait(30);
        ready_enable = 4'hF;
      end
      wait_done();
      wait_outputs(600, $sformatf("hold case %0d", k));
      ready_percent = 100;
    end

    for (int k = 0; k < kernel_count; k++) if (kernel_tag(k) == 1) run_dry(k);
  endtask

  // Each row, then each pair of rows, stops sending for a while in the middle
  // of a run. The others keep sending at random, so their input FIFOs must
  // fill while the array waits for the dry rows.
  localparam logic [3:0] DRY_ROWS [10] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101, 4'b1001,
                                          4'b0110, 4'b1010, 4'b1100};

  task automatic run_dry(input int k);
    longint release_edge;
    write_settings(k);
    queue_kernel(k);
    valid_percent = 80;
    start_run(release_edge);
    foreach (DRY_ROWS[p]) begin
      core_wait(4 + $urandom_range(8));
      valid_percent = 85;
      for (int r = 0; r < ROWS; r++) begin
        if (send_next[r] + 32 > send_count[r])
          fail($sformatf("dry rows %b: row %0d has too few words left", DRY_ROWS[p], r));
        if (DRY_ROWS[p][r]) send_limit[r] = send_next[r] + (row_in_valid[r] ? 1 : 0);
      end
      core_wait(40 + $urandom_range(10));
      for (int r = 0; r < ROWS; r++)
        if (!DRY_ROWS[p][r] && row_in_ready[r] !== 1'b0)
          fail($sformatf("dry rows %b: row %0d input FIFO not full while the array waits", DRY_ROWS[p], r));
      for (int r = 0; r < ROWS; r++) send_limit[r] = send_count[r];
      valid_percent = 55 + $urandom_range(40);
    end
    wait_done();
    wait_outputs(600, "dry rows");
    valid_percent = 100;
  endtask

  // rows

  task automatic test_rows();
    longint release_edge;
    logic [31:0] status;
    longint limit;
    int taken;
    load_case("rows");
    power_up(2.0 * min_reset_ns);
    commit_group(0);

    run_kernel(0, 1'b0);
    run_kernel(1);

    write_settings(2);
    queue_kernel(2);
    start_run(release_edge);
    wait_done();
    wait_outputs(40, "burst end");

    // row 3 keeps its last results while a run without row 3 starts
    ready_enable[3] = 1'b0;
    write_settings(3);
    queue_kernel(3);
    start_run(release_edge);
    core_wait(MIN_RUN_CYCLES);
    limit = core_cycle + 400;
    do read_status(status);
    while (!((status & DONE) != 0 && (status & RUNNING) == 0) && core_cycle < limit);
    if ((status & DONE) == 0) begin
      $display("rows: the output hold of row 3 came before the end of the run");
      ready_enable[3] = 1'b1;
      wait_done();
      ready_enable[3] = 1'b0;
    end
    write_settings(4);
    queue_kernel(4);
    taken = expect_next[3];
    start_run(release_edge, 1'b0);
    core_wait(150);
    if (expect_next[3] != taken)
      fail($sformatf("row 3 gave %0d words while row_out_ready was low", expect_next[3] - taken));
    expect_register(STATUS, RUNNING | DONE, RUNNING, "run held by the output FIFO of the disabled row 3");
    ready_enable[3] = 1'b1;
    wait_done();
    wait_outputs(400, "disabled row");
  endtask

  // input FIFO ready while stopped

  localparam int HELD_WORDS = 7;
  localparam int HOLD_EDGES = 240;
  localparam int FULL_EDGES = 16;

  task automatic stream_wait();
    @(posedge clk_core);
    #(period_ns * 0.3);
  endtask

  // The stream process is paused so that this test alone drives row_in_valid.
  // It samples and drives at the same point of the cycle as that process.
  task automatic test_ready_free();
    logic [31:0] words [HELD_WORDS + 2];
    bit ready_seen;
    int taken;
    int edges;
    int low_edges;
    int high_edges;
    power_up(2.0 * min_reset_ns);
    streams_on = 1'b0;
    flush_streams();

    for (int r = 0; r < ROWS; r++) begin
      for (int n = 0; n < HELD_WORDS + 2; n++) words[n] = $urandom();

      // seven words, each offered at an edge with ready high
      ready_seen = 1'b0;
      taken = 0;
      edges = 0;
      while (taken < HELD_WORDS && edges < 40) begin
        stream_wait();
        edges++;
        if (row_in_valid[r] && ready_seen) taken++;
        ready_seen = row_in_ready[r] === 1'b1;
        row_in_valid[r] = ready_seen && taken < HELD_WORDS;
        row_in_data[32 * r +: 32] = words[taken];
      end
      if (taken < HELD_WORDS) fatal($sformatf("row %0d took %0d words in %0d edges while stopped", r, taken, edges));

      // nothing offered, for an even and an odd number of edges
      low_edges = 0;
      for (int i = 0; i < HOLD_EDGES + r; i++) begin
        if (row_in_ready[r] !== 1'b1) low_edges++;
        stream_wait();
      end
      if (low_edges > 0)
        fail($sformatf("row %0d: row_in_ready low at %0d of %0d edges with %0d words held and none offered", r,
                       low_edges, HOLD_EDGES + r, HELD_WORDS));

      // eighth word
      row_in_valid[r] = 1'b1;
      row_in_data[32 * r +: 32] = words[HELD_WORDS];
      edges = 0;
      do begin
        ready_seen = row_in_ready[r] === 1'b1;
        stream_wait();
        edges++;
      end while (!ready_seen && edges < 40);
      if (!ready_seen) fail($sformatf("row %0d: eighth word not taken in %0d edges", r, edges));
      else if (edges > 1)
        fail($sformatf("row %0d: eighth word taken at edge %0d of its offer, due at the first", r, edges));

      // a ninth word waits at the port while the FIFO is full
      row_in_data[32 * r +: 32] = words[HELD_WORDS + 1];
      high_edges = 0;
      for (int i = 0; i < FULL_EDGES; i++) begin
        if (row_in_ready[r] !== 1'b0) high_edges++;
        stream_wait();
      end
      if (high_edges > 0)
        fail($sformatf("row %0d: row_in_ready high at %0d of %0d edges with the input FIFO full", r, high_edges,
                       FULL_EDGES));
      row_in_valid[r] = 1'b0;
    end
  endtask

  // tail

  task automatic test_tail();
    load_case("tail");
    power_up(2.0 * min_reset_ns);
    commit_group(0);
    run_kernel(0);
    commit_group(1);
    run_kernel(1);
  endtask

  // commands

  task automatic test_commands();
    longint release_edge;
    int result;
    int words;
    int refused_record;
    load_case("commands");
    power_up(2.0 * min_reset_ns);
    commit_group(0);
    refused_record = first_record(1);

    write_settings(0);
    queue_kernel(0);
    for (int r = 0; r < ROWS; r++) send_limit[r] = 20;
    start_run(release_edge, 1'b0);
    core_wait(40);
    expect_register(STATUS, STATUS_FIELDS, RUNNING, "STATUS while running");

    commit_record(refused_record, ERROR);
    expect_register(STATUS, STATUS_FIELDS, RUNNING | REFUSED, "STATUS after a refused commit");
    command(CONTROL, 32'h1, result);
    if (result != ERROR) fail($sformatf("start while running: %s", result_name(result)));
    expect_register(STATUS, STATUS_FIELDS, RUNNING | REFUSED, "STATUS after a refused start");
    write_register(STATUS, RUNNING | DONE | REFUSED, OKAY);
    expect_register(STATUS, STATUS_FIELDS, RUNNING, "STATUS after clearing REFUSED");

    // the settings of the next run, written while this one runs
    for (int i = 0; i < 3; i++) write_register(SEQ_BODY + 12'(4 * i), image[kernel_base[1] + 2 + i], OKAY);
    expect_register(SEQ_BODY, 32'hFFFF_FFFF, image[kernel_base[1] + 2], "SEQ_BODY written while running");
    expect_register(SEQ_REPEAT, 32'hFFFF_FFFF, image[kernel_base[1] + 3], "SEQ_REPEAT written while running");
    expect_register(SEQ_TAIL, SEQ_TAIL_FIELDS, image[kernel_base[1] + 4], "SEQ_TAIL written while running");

    write_register(12'h000, 32'h1111_1111, ERROR, 3'd0);
    write_register(12'h000, 32'h2222_2222, ERROR, 3'd1);
    write_register(12'h000, 32'h3333_3333, ERROR, 3'd3);
    write_register(12'h002, 32'h4444_4444, ERROR);
    write_register(12'h001, 32'h5555_5555, ERROR);
    write_register(COMMIT, 32'h0000_0008, ERROR, 3'd1);
    write_register(CONTROL + 12'h2, 32'h0000_0001, ERROR);
    expect_register(12'h000, 32'hFFFF_FFFF, staging_shadow[0], "STAGE0 after refused transfers");
    begin
      logic [31:0] unused;
      ahb_transfer(STATUS, 1'b0, 3'd1, 32'h0, unused, result);
      if (result != ERROR) fail($sformatf("halfword read of STATUS: %s", result_name(result)));
      ahb_transfer(STATUS + 12'h1, 1'b0, 3'd2, 32'h0, unused, result);
      if (result != ERROR) fail($sformatf("unaligned read of STATUS: %s", result_name(result)));
    end
    write_register(12'h0FC, 32'hFFFF_FFFF, OKAY);
    expect_register(12'h0FC, 32'hFFFF_FFFF, 32'h0, "unmapped register");
    write_register(CONTROL, 32'h0, OKAY);
    expect_register(STATUS, STATUS_FIELDS, RUNNING, "STATUS after refused transfers");
    expect_register(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    for (int r = 0; r < ROWS; r++) send_limit[r] = send_count[r];
    wait_done();
    wait_outputs(400, "run with refused commands");
    flush_streams();

    // stop: the stream is word-local, so any stop point leaves a prefix
    queue_kernel(1);
    for (int r = 0; r < ROWS; r++) send_limit[r] = send_count[r];
    start_run(release_edge, 1'b0);
    expect_register(STATUS, STATUS_FIELDS, RUNNING, "DONE cleared by the start");
    while (send_next[0] < 60) core_wait(1);
    command(CONTROL, 32'h2, result);
    if (result != OKAY) fail($sformatf("stop while running: %s", result_name(result)));
    command(CONTROL, 32'h2, result);
    if (result != OKAY) fail($sformatf("stop in the tail: %s", result_name(result)));
    wait_done();
    core_wait(80);
    words = expect_next[0];
    for (int r = 1; r < ROWS; r++)
      if (expect_next[r] != words) fail($sformatf("stop: row %0d gave %0d words, row 0 %0d", r, expect_next[r], words));
    if (words <= 0 || words >= 200) fail($sformatf("stop: %0d words out of a 200-step program", words));
    $display("commands: the stop ended the program after %0d steps", words);

    // words left in the input FIFOs feed the next run
    write_settings(2);
    for (int r = 0; r < ROWS; r++) send_limit[r] = words + 24;
    start_run(release_edge, 1'b0);
    wait_done();
    core_wait(80);
    for (int r = 0; r < ROWS; r++)
      if (expect_next[r] != words + 24) fail($sformatf("row %0d: %0d words after the second run, expected %0d", r,
                                                      expect_next[r], words + 24));

    // start wins over stop
    for (int r = 0; r < ROWS; r++) send_limit[r] = words + 48;
    command(CONTROL, 32'h3, result);
    if (result != OKAY) fail($sformatf("start and stop together: %s", result_name(result)));
    wait_done();
    core_wait(80);
    for (int r = 0; r < ROWS; r++) begin
      if (expect_next[r] != words + 48) fail($sformatf("row %0d: %0d words after start and stop, expected %0d", r,
                                                      expect_next[r], words + 48));
      expect_count[r] = expect_next[r];
    end

    command(CONTROL, 32'h2, result);
    if (result != OKAY) fail($sformatf("stop while stopped: %s", result_name(result)));
    expect_register(STATUS, STATUS_FIELDS, DONE, "STATUS after a stop while stopped");
  endtask

  // resets alone in mid-traffic

  task automatic test_reset_alone();
    longint release_edge;
    logic [31:0] settings [3];
    int result;
    load_case("reset_alone");
    power_up(2.0 * min_reset_ns);
    commit_group(0);

    write_settings(0);
    for (int i = 0; i < 3; i++) settings[i] = image[kernel_base[0] + 2 + i];
    queue_kernel(0);
    start_run(release_edge);
    // every context of kernel 0 emits, so every stage of every tile holds a
    // word to emit when the reset lands
    core_wait(60);
    fork
      core_reset(20.0 * period_ns > min_reset_ns ? 20.0 * period_ns : min_reset_ns, 1);
      begin
        #(6.0 * period_ns);
        expect_register(STATUS, CORE_RESET, CORE_RESET, "STATUS during the core reset");
      end
    join
    wait_core_ready();
    expect_register(STATUS, STATUS_FIELDS, 32'h0, "STATUS after the core reset");
    for (int w = 0; w < 16; w++)
      expect_register(12'(4 * w), 32'hFFFF_FFFF, staging_shadow[w], "staging after the core reset");
    expect_register(SEQ_BODY, 32'hFFFF_FFFF, settings[0], "SEQ_BODY after the core reset");
    expect_register(SEQ_REPEAT, 32'hFFFF_FFFF, settings[1], "SEQ_REPEAT after the core reset");
    expect_register(SEQ_TAIL, SEQ_TAIL_FIELDS, settings[2], "SEQ_TAIL after the core reset");
    write_settings(1);
    start_run(release_edge);
    wait_done();
    wait_outputs(400, "run after the core reset");

    // the run waits for words until the checks below are done
    write_settings(2);
    queue_kernel(2);
    for (int r = 0; r < ROWS; r++) send_limit[r] = 40;
    start_run(release_edge);
    command(CONTROL, 32'h1, result);
    if (result != ERROR) fail($sformatf("start while running: %s", result_name(result)));
    expect_register(STATUS, STATUS_FIELDS, RUNNING | REFUSED, "STATUS before the fabric reset");
    fabric_align();
    rst_fabric_n = 1'b0;
    fabric_resets++;
    fabric_wait(4);
    for (int i = 0; i < 4; i++) begin
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high during the fabric reset");
      fabric_wait(1);
    end
    rst_fabric_n = 1'b1;
    reset_shadow();
    // an address phase in the first cycle after the reset ends
    write_register(12'h000, 32'h0BAD_F00D, OKAY);
    read_shadow();
    if (staging_shadow[0] !== 32'h0BAD_F00D) fail("write in the first cycle after the fabric reset was lost");
    for (int w = 1; w < 16; w++) if (staging_shadow[w] !== 32'h0) fail("staging not cleared by the fabric reset");
    expect_register(STATUS, REFUSED | ABANDONED, 32'h0, "sticky bits after the fabric reset");

    // the fabric keeps no copy of the sequencer state, so the core refuses
    commit_record(first_record(1), ERROR);
    expect_register(STATUS, STATUS_FIELDS, RUNNING | REFUSED, "STATUS after a commit refused after the fabric reset");
    clear_sticky();
    expect_register(SEQ_BODY, 32'hFFFF_FFFF, 32'h0, "SEQ_BODY after the fabric reset");
    expect_register(SEQ_TAIL, SEQ_TAIL_FIELDS, 32'h0, "SEQ_TAIL after the fabric reset");
    for (int r = 0; r < ROWS; r++) send_limit[r] = send_count[r];
    wait_done();
    wait_outputs(400, "run across the fabric reset");

    commit_group(2);
    run_kernel(3);

    reset_edges(1'b0, 4);
    reset_edges(1'b1, 5);
    run_kernel(6);
    test_mode = 1'b0;
  endtask

  // The ports reach their reset values at the fourth edge after the pin
  // falls, or at the second in test_mode. Kernel k leaves words waiting at
  // row_out so that row_out_valid has a level to lose.
  task automatic reset_edges(input bit bypass, input int k);
    longint release_edge;
    real start;
    int expected;
    int edges;
    string mode;
    expected = bypass ? 2 : 4;
    mode = bypass ? "in test_mode" : "through the synchronizers";
    test_mode = bypass;

    ready_enable = 4'h0;
    write_settings(k);
    queue_kernel(k, 1'b0);
    start_run(release_edge);
    wait_done();
    core_wait(20);
    if (row_out_valid !== 4'hF || row_in_ready !== 4'hF)
      fail($sformatf("before the core reset %s: row_out_valid %b, row_in_ready %b", mode, row_out_valid,
                     row_in_ready));

    // core
    hold_check = 1'b0;
    start = $realtime;
    rst_core_n = 1'b0;
    for (int edge_number = 1; edge_number <= expected + 2; edge_number++) begin
      @(posedge clk_core);
      #(period_ns * 0.3);
      for (int r = 0; r < ROWS; r++)
        if ((row_out_valid[r] === 1'b1) != (edge_number < expected)
            || (row_in_ready[r] === 1'b1) != (edge_number < expected))
          fail($sformatf("core reset %s: row %0d row_out_valid %b, row_in_ready %b after edge %0d, due low at %0d",
                         mode, r, row_out_valid[r], row_in_ready[r], edge_number, expected));
    end
    quiet_check = 1'b1;
    #(min_reset_ns - ($realtime - start));
    quiet_check = 1'b0;
    rst_core_n = 1'b1;
    flush_streams();
    ready_enable = 4'hF;
    hold_check = 1'b1;
    wait_core_ready();
    expect_register(STATUS, STATUS_FIELDS, 32'h0, $sformatf("STATUS after the core reset %s", mode));

    // fabric
    fabric_align();
    if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout low before the fabric reset %s", mode));
    start = $realtime;
    rst_fabric_n = 1'b0;
    fabric_resets++;
    for (int edge_number = 1; edge_number <= expected + 1; edge_number++) begin
      fabric_wait(1);
      if ((ahb_hreadyout === 1'b1) != (edge_number < expected))
        fail($sformatf("fabric reset %s: ahb_hreadyout %b after edge %0d, reset value due at edge %0d", mode,
                       ahb_hreadyout, edge_number, expected));
    end
    if ($realtime - start < min_reset_ns) #(min_reset_ns - ($realtime - start));
    fabric_align();
    rst_fabric_n = 1'b1;
    edges = 0;
    do begin
      fabric_wait(1);
      edges++;
    end while (ahb_hreadyout !== 1'b1 && edges < 10);
    $display("fabric reset %s: ahb_hreadyout high again at fabric edge %0d after release", mode, edges);
    if (edges != (bypass ? 4 : 6))
      fail($sformatf("fabric reset %s: ahb_hreadyout rose at fabric edge %0d after release, due at edge %0d", mode,
                     edges, bypass ? 4 : 6));
    if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout stays low after the fabric reset %s", mode));
    reset_shadow();
    expect_register(STATUS, STATUS_FIELDS, 32'h0, $sformatf("STATUS after the fabric reset %s", mode));
    expect_register(SEQ_BODY, 32'hFFFF_FFFF, 32'h0, $sformatf("SEQ_BODY after the fabric reset %s", mode));
  endtask

  // resets at minimum length

  task automatic test_reset_min();
    longint release_edge;
    int record;
    load_case("reset_min");
    power_up(min_reset_ns);
    check_reset_registers();
    commit_group(0);

    // core reset alone, from a random state of the streams and the pipeline
    valid_percent = 70;
    ready_percent = 70;
    write_settings(0);
    queue_kernel(0);
    start_run(release_edge, 1'b0);
    core_wait(25);
    array_stall = 1'b1;
    core_wait(3);
    array_stall = 1'b0;
    core_wait(10 + $urandom_range(7));
    core_reset(min_reset_ns);
    wait_core_ready();
    expect_register(STATUS, STATUS_FIELDS, 32'h0, "STATUS after the core reset");
    run_kernel(1, 1'b0);

    // fabric reset alone, in the middle of staging writes
    valid_percent = 100;
    ready_percent = 100;
    write_settings(2);
    queue_kernel(2);
    start_run(release_edge);
    record = first_record(1);
    fork
      begin
        repeat (3 + $urandom_range(3)) @(posedge clk_fabric);
        #(fabric_skew_ns / 2.0);
        fabric_reset_pulse(min_reset_ns);
      end
      stage(record);
    join
    read_shadow();
    expect_register(SEQ_BODY, 32'hFFFF_FFFF, 32'h0, "SEQ_BODY after the fabric reset");
    expect_register(STATUS, REFUSED | ABANDONED, 32'h0, "STATUS after the fabric reset");
    wait_done();
    wait_outputs(400, "run across the fabric reset");
    commit_record(record, OKAY);
    run_kernel(3);

    // both resets together
    write_settings(4);
    queue_kernel(4);
    start_run(release_edge, 1'b0);
    core_wait(40);
    fork
      core_reset(min_reset_ns);
      fabric_reset_pulse(min_reset_ns);
    join
    reset_shadow();
    wait_core_ready();
    check_reset_registers();
    run_kernel(5);

    // core reset with array_stall high, then an idle drain in which a stale
    // word from any tile would reach row_out: no stale word or sum may survive
    write_settings(6);
    queue_kernel(6);
    start_run(release_edge);
    core_wait(40);
    array_stall = 1'b1;
    core_wait(5);
    core_reset(min_reset_ns);
    array_stall = 1'b0;
    core_wait(10);
    wait_core_ready();
    core_wait(60);
    write_settings(7);
    queue_kernel(7);
    start_run(release_edge);
    wait_done();
    wait_outputs(400, "run after the core reset under array_stall");
  endtask

  // core and fabric resets in each fabric cycle around a command

  // asserts rst_core_n at the given fabric-cycle offset from the address
  // phase of the command that follows, negative offsets before it. The words
  // offered at the row inputs are dropped as the reset ends, before the
  // input FIFOs can take them.
  bit pulse_busy = 1'b0;
  real command_time = 0.0;
  real response_time = 0.0;
  real reset_time = 0.0;
  int accepted_at_reset = 0;

  task automatic core_reset_around(input int offset, input logic [11:0] address, input logic [31:0] data,
                                   output int result);
    fabric_align();
    pulse_busy = 1'b1;
    if (offset < 0) begin
      rst_core_n = 1'b0;
      reset_time = $realtime;
      accepted_at_reset = send_next[0];
      fork
        begin
          #(min_reset_ns);
          rst_core_n = 1'b1;
          flush_streams();
          pulse_busy = 1'b0;
        end
      join_none
      fabric_wait(-offset);
    end else begin
      fork
        begin
          repeat (offset) begin
            @(posedge clk_fabric);
            #(fabric_skew_ns);
          end
          rst_core_n = 1'b0;
          reset_time = $realtime;
          accepted_at_reset = send_next[0];
          #(min_reset_ns);
          rst_core_n = 1'b1;
          flush_streams();
          pulse_busy = 1'b0;
        end
      join_none
    end
    command_time = $realtime;
    command(address, data, result);
    response_time = $realtime;
    wait (!pulse_busy);
  endtask

  task automatic fabric_reset_around(input int offset, input logic [11:0] address, input logic [31:0] data,
                                     output int result);
    fabric_align();
    pulse_busy = 1'b1;
    fork
      begin
        repeat (offset) begin
          @(posedge clk_fabric);
          #(fabric_skew_ns);
        end
        fabric_reset_pulse(min_reset_ns);
        pulse_busy = 1'b0;
      end
    join_none
    command(address, data, result);
    wait (!pulse_busy);
    reset_shadow();
  endtask

  task automatic check_abandoned(input int offset, input int result, input string what);
    logic [31:0] status;
    wait_core_ready();
    read_status(status);
    if (offset < 0 && result != ERROR)
      fail($sformatf("%s issued %0d fabric cycles into a core reset: %s", what, -offset, result_name(result)));
    if (result == ERROR && (status & (REFUSED | ABANDONED)) != ABANDONED)
      fail($sformatf("%s ERROR at offset %0d: STATUS %08x, expected ABANDONED alone", what, offset, status));
    if (result == OKAY && (status & (REFUSED | ABANDONED)) != 0)
      fail($sformatf("%s OKAY at offset %0d: STATUS %08x", what, offset, status));
    if (result != OKAY && result != ERROR)
      fail($sformatf("%s at offset %0d: %s", what, offset, result_name(result)));
    clear_sticky();
  endtask

  task automatic queue_either(input int k, input int other, input bit either [16]);
    for (int r = 0; r < ROWS; r++) begin
      for (int n = 0; n < kernel_inputs(k, r); n++) begin
        send_words[r][send_count[r]] = kernel_input(k, r, n);
        send_count[r]++;
      end
      send_limit[r] = send_count[r];
      for (int n = 0; n < kernel_outputs(k, r); n++) begin
        expect_words[r][expect_count[r]] = kernel_output(k, r, n);
        expect_other[r][expect_count[r]] = kernel_output(other, r, n);
        expect_either[r][expect_count[r]] = either[n];
        expect_count[r]++;
      end
    end
  endtask

  task automatic test_reset_commit();
    longint release_edge;
    int result;
    int base;
    int changed;
    string effect;
    int okay_count;
    bit either [16];
    load_case("reset_commit");
    power_up(2.0 * min_reset_ns);
    commit_group(0);
    changed = first_record(1);

    okay_count = 0;
    for (int i = 0; i < 12; i++) begin
      stage(changed);
      core_reset_around(i - 2, COMMIT, 48 + i, result);
      $display("commit to %0d with rst_core_n at fabric cycle %0d (address phase %0.3f ns, reset %0.3f ns): %s",
               48 + i, i - 2, command_time, reset_time, result_name(result));
      check_abandoned(i - 2, result, "commit");
      either[i] = result != OKAY;
      if (result == OKAY) okay_count++;
    end
    if (okay_count == 0) $display("commit sweep: no offset reached OKAY");

    for (int i = 0; i < 7; i++) begin
      stage(changed);
      fabric_reset_around(i, COMMIT, 60 + i, result);
      $display("commit with rst_fabric_n at fabric cycle %0d: %s", i, result_name(result));
      expect_register(STATUS, STATUS_FIELDS, 32'h0, "STATUS after a fabric reset around a commit");
    end

    // the changed context swaps the halves of row 0's words at tile (0,0)
    write_settings(1);
    queue_either(1, 0, either);
    start_run(release_edge);
    wait_done();
    wait_outputs(400, "contexts of the core reset sweep");
    for (int i = 0; i < 12; i++) begin
      effect = received_words[0][i] === kernel_output(1, 0, i) ? "written" : "not written";
      $display("context %0d after the commit at fabric cycle %0d: %s", 48 + i, i - 2, effect);
    end
    for (int i = 0; i < 16; i++) either[i] = 1'b1;
    base = expect_count[0];
    write_settings(3);
    queue_either(3, 2, either);
    start_run(release_edge);
    wait_done();
    wait_outputs(400, "contexts of the fabric reset sweep");
    for (int i = 0; i < 7; i++) begin
      effect = received_words[0][base + i] === kernel_output(3, 0, i) ? "written" : "not written";
      $display("context %0d after the commit with rst_fabric_n at fabric cycle %0d: %s", 60 + i, i, effect);
    end
  endtask

  task automatic test_reset_start();
    longint release_edge;
    logic [31:0] status;
    int result;
    int base;
    int k;
    int prefilled;
    load_case("reset_start");
    power_up(2.0 * min_reset_ns);
    commit_group(0);
    write_settings(0);

    for (int i = 0; i < 14; i++) begin
      queue_kernel(i, 1'b0);
      core_wait(16);
      prefilled = send_next[0];
      if (prefilled != 8) fail($sformatf("row 0 took %0d words while stopped, the input FIFO holds 8", prefilled));
      core_reset_around(i - 2, CONTROL, 32'h1, result);
      $display("start with rst_core_n at fabric cycle %0d (address phase %0.3f ns, response %0.3f ns, reset %0.3f ns): %s, %0d words popped before the reset",
               i - 2, command_time, response_time, reset_time, result_name(result), accepted_at_reset - prefilled);
      check_abandoned(i - 2, result, "start");
      core_wait(60);
      expect_register(STATUS, RUNNING | DONE, 32'h0, "STATUS a while after a core reset around a start");
      if (result == OKAY && reset_time - response_time >= 10.0 * period_ns && accepted_at_reset == prefilled)
        fail($sformatf("start answered OKAY at %0.3f ns, but no word was popped before the reset at %0.3f ns",
                       response_time, reset_time));
    end

    run_kernel(14);

    for (int i = 0; i < 7; i++) begin
      k = 15 + i;
      base = expect_count[0];
      write_settings(k);
      queue_kernel(k);
      core_wait(12);
      fabric_reset_around(i, CONTROL, 32'h1, result);
      core_wait(150);
      if (expect_next[0] == base) begin
        $display("start with rst_fabric_n at fabric cycle %0d: not executed", i);
        write_settings(k);
        command(CONTROL, 32'h1, result);
        if (result == ERROR) begin
          wait_done();
          clear_sticky();
          command(CONTROL, 32'h1, result);
        end
        if (result != OKAY) fail($sformatf("start after a fabric reset: %s", result_name(result)));
        wait_done();
        wait_outputs(400, "start repeated after a fabric reset");
      end else begin
        $display("start with rst_fabric_n at fabric cycle %0d: executed", i);
        wait_outputs(400, "start across a fabric reset");
      end
      read_status(status);
      if ((status & REFUSED) != 0) clear_sticky();
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "smoke": test_smoke();
      "workload": test_workload();
      "latency": test_latency();
      "holds": test_holds();
      "rows": test_rows();
      "tail": test_tail();
      "commands": test_commands();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "reset_commit": test_reset_commit();
      "reset_start": test_reset_start();
      "arithmetic": test_arithmetic();
      "ready_free": test_ready_free();
      default: fatal({"unknown test ", name});
    endcase
  endtask

  // main

  initial begin
    int start;
    wait (options_read);
    void'($urandom(seed));
    reset_shadow();
    flush_streams();
    for (int r = 0; r < ROWS; r++) begin
      out_data_seen[r] = '0;
      out_visible_cycle[r] = 0;
    end
    bus_idle();
    // a run may name several tests, separated by commas, which follow one another
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        core_wait(20);
        for (int r = 0; r < ROWS; r++)
          if (expect_next[r] != expect_count[r])
            fail($sformatf("row %0d: %0d words never came out", r, expect_count[r] - expect_next[r]));
        start = i + 1;
      end
    end
    finish_bench();
  end

endmodule
