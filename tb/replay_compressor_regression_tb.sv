// Regression testbench: the self-checking testbench with release 3.2's stream events, per-case pixel clock and send bound.
`timescale 1ns/1ps

module replay_compressor_regression_tb;

  // CASE FILE LIMITS
  localparam int MAX_FRAMES  = 256;
  localparam int MAX_WRITES  = 4096;
  localparam int MAX_EVENTS  = 1024;
  localparam int MAX_WORDS   = 1 << 18;
  localparam int MAX_PACKETS = 1 << 17;

  // REGISTER MAP
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CONTROL       = 10'h004;
  localparam logic [9:0] REG_STATUS        = 10'h008;
  localparam logic [9:0] REG_IRQ_STATUS    = 10'h00C;
  localparam logic [9:0] REG_IRQ_ENABLE    = 10'h010;
  localparam logic [9:0] REG_WINDOW_X      = 10'h014;
  localparam logic [9:0] REG_WINDOW_WIDTH  = 10'h018;
  localparam logic [9:0] REG_WINDOW_Y      = 10'h01C;
  localparam logic [9:0] REG_WINDOW_HEIGHT = 10'h020;
  localparam logic [9:0] REG_GRANT         = 10'h024;
  localparam logic [9:0] REG_LINE_PERIOD   = 10'h028;
  localparam logic [9:0] REG_FRAME_PERIOD  = 10'h02C;
  localparam logic [9:0] REG_ABANDON_COUNT = 10'h030;
  localparam logic [9:0] REG_LIST_INFO     = 10'h034;
  localparam logic [9:0] REG_WAKE_CYCLES   = 10'h038;
  localparam logic [9:0] REG_FRAME_COUNT   = 10'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5052_0002;

  // EVENT KINDS
  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_PIX_RESET  = 2;
  localparam int EVENT_TL_RESET   = 3;
  localparam int EVENT_CFG_RESET  = 4;
  localparam int EVENT_READY_LOW  = 5;
  localparam int EVENT_READY_HIGH = 6;
  localparam int EVENT_PIX_STOP   = 7;
  localparam int EVENT_ALL_RESETS = 8;
  localparam int EVENT_QUIET_CFG_RESET = 9;
  localparam int EVENT_SHORT_BLANK = 10;
  localparam int EVENT_FRAME_CLEAR = 11;
  localparam int EVENT_FRAME_ENABLE = 12;
  localparam int EVENT_FRAME_CORE_RESET = 13;
  localparam int EVENT_FRAME_CFG_RESET = 14;
  localparam int EVENT_STOP_AT_LAST_WORD = 15;
  localparam int EVENT_STOPPED_CORE_RESET = 16;
  localparam int EVENT_CFG_RESET_IN_TRANSFER = 17;
  localparam int EVENT_CFG_RESET_AFTER_PIX_RESET = 18;
  localparam logic [15:0] BLANKING = 16'hFFFF;

  // PORTS
  logic         clk_pix = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic         pix_frame_start = 1'b0;
  logic         pix_line_start = 1'b0;
  logic [119:0] pix_data = '0;
  logic         clk_tl = 1'b0;
  logic         rst_tl_n = 1'b1;
  logic         tl_ready = 1'b1;
  wire          tl_valid;
  wire          tl_start;
  wire          tl_end;
  wire  [127:0] tl_data;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          cfg_irq;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  replay_compressor dut (
    .clk_pix         (clk_pix),
    .rst_pix_n       (rst_pix_n),
    .pix_valid       (pix_valid),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_data        (pix_data),
    .clk_tl          (clk_tl),
    .rst_tl_n        (rst_tl_n),
    .tl_valid        (tl_valid),
    .tl_ready        (tl_ready),
    .tl_start        (tl_start),
    .tl_end          (tl_end),
    .tl_data         (tl_data),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_irq         (cfg_irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n)
  );

  // FAILURES
  int errors = 0;
  bit checks_on = 1'b0;  // outputs are judged only once the first reset has acted

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  // CASE DATA
  // Cases are read from tests/cases unless the build defines CASES_DIR, as a
  // run of a patched copy of the bench from the project's root does.
`ifndef CASES_DIR
`define CASES_DIR "tests/cases"
`endif
  string        test_name;
  string        case_dir;
  logic [31:0]  params [0:16];  // word 16, the clk_pix period in ps, is optional
  logic [119:0] versions [0:128*MAX_FRAMES-1];
  logic [79:0]  writes [0:MAX_WRITES-1];
  logic [63:0]  events [0:MAX_EVENTS-1];
  logic [147:0] expected_h0 [0:MAX_WORDS-1];
  logic [147:0] expected_h1 [0:MAX_WORDS-1];
  logic [31:0]  status_expected [0:MAX_FRAMES];  // {checked, raised, list_pending, LIST_INFO} by frame
  bit           write_done [0:MAX_WRITES-1];
  bit           event_done [0:MAX_EVENTS-1];

  int frame_count;
  int active_width;
  int active_height;
  int valid_cycles;
  int line_blank;
  int line_gaps;
  int lines_per_frame;
  int frame_blank;
  int unsigned pixel_seed;
  int expected_words [0:1];
  int write_count;
  int event_count;
  bit random_resets;
  int reset_event_index = 0;

  int  window_x;
  int  window_width;
  int  window_y;
  int  window_height;
  int  frame_started = -1;
  real frame_first_valid [0:MAX_FRAMES-1];
  real frame_last_valid [0:MAX_FRAMES-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_file(input string name);
    if (!file_exists({case_dir, "/", name})) fail($sformatf("case file %s/%s is missing", case_dir, name));
  endtask

  task automatic load_case();
    int first_error;
    first_error = errors;
    case_dir = {`CASES_DIR, "/", test_name};
    need_file("params.mem");
    need_file("versions.mem");
    need_file("writes.mem");
    need_file("events.mem");
    need_file("expected_h0.mem");
    need_file("expected_h1.mem");
    need_file("status.mem");
    if (errors != first_error) return;

    // Unwritten entries keep a marker so that short files are caught.
    foreach (params[i]) params[i] = 32'hFFFF_FFFF;
    foreach (writes[i]) writes[i] = '1;
    foreach (events[i]) events[i] = '0;
    foreach (expected_h0[i]) expected_h0[i] = {1'b1, 147'b0};
    foreach (expected_h1[i]) expected_h1[i] = {1'b1, 147'b0};
    foreach (status_expected[i]) status_expected[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/params.mem"}, params);
    $readmemh({case_dir, "/versions.mem"}, versions);
    $readmemh({case_dir, "/writes.mem"}, writes);
    $readmemh({case_dir, "/events.mem"}, events);
    $readmemh({case_dir, "/expected_h0.mem"}, expected_h0);
    $readmemh({case_dir, "/expected_h1.mem"}, expected_h1);
    $readmemh({case_dir, "/status.mem"}, status_expected);

    for (int i = 0; i < 16; i++)
      if (params[i] === 32'hFFFF_FFFF || $isunknown(params[i]))
        fail($sformatf("params.mem has no word %0d", i));
    pix_period_ps = DEFAULT_PIX_PERIOD_PS;
    if (params[16] !== 32'hFFFF_FFFF) begin
      if ($isunknown(params[16]) || params[16] < 2105 || params[16] > 100000)
        fail($sformatf("params.mem gives a clk_pix period of %0d ps", params[16]));
      else pix_period_ps = params[16];
    end
    pix_period_ns = pix_period_ps / 1000.0;
    frame_count       = params[0];
    active_width      = params[1];
    active_height     = params[2];
    valid_cycles      = params[5];
    line_blank        = params[6];
    lines_per_frame   = params[7];
    frame_blank       = params[8];
    pixel_seed        = params[9];
    expected_words[0] = params[10];
    expected_words[1] = params[11];
    write_count       = params[12];
    line_gaps         = params[15];

    if (frame_count < 1 || frame_count > MAX_FRAMES)
      fail($sformatf("params.mem gives %0d frames", frame_count));
    if (expected_words[0] > MAX_WORDS || expected_words[1] > MAX_WORDS)
      fail("expected words exceed the testbench's arrays");
    if (write_count > MAX_WRITES)
      fail("register writes exceed the testbench's array");
    if (line_gaps > line_blank)
      fail($sformatf("params.mem gives %0d gaps a line with %0d blank cycles", line_gaps, line_blank));
    for (int i = 0; i < frame_count && i < MAX_FRAMES; i++)
      if (status_expected[i] === 32'hFFFF_FFFF || $isunknown(status_expected[i]) || status_expected[i][31:29] != 0)
        fail($sformatf("status.mem has no line %0d", i));
    if (frame_count <= MAX_FRAMES && status_expected[frame_count] !== 32'hFFFF_FFFF)
      fail($sformatf("status.mem holds more than %0d lines", frame_count));
    for (int i = 0; i < write_count && i < MAX_WRITES; i++)
      if (writes[i] === '1 || $isunknown(writes[i]))
        fail($sformatf("writes.mem has no line %0d", i));
    if (write_count < MAX_WRITES && writes[write_count] !== '1)
      fail($sformatf("writes.mem holds more than %0d writes", write_count));
    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count] !== 64'b0) event_count++;
    if (event_count == MAX_EVENTS) fail("events.mem has no closing line of zeros");
    for (int i = 0; i < MAX_WRITES; i++) write_done[i] = 1'b0;
    for (int i = 0; i < MAX_EVENTS; i++) event_done[i] = 1'b0;
  endtask

  // CLOCKS
  int  core_period_ps = 0;
  localparam int DEFAULT_PIX_PERIOD_PS = 2105;
  int  pix_period_ps = DEFAULT_PIX_PERIOD_PS;
  real pix_period_ns = 2.105;
  real pix_stop_until = 0.0;  // clk_pix is held low until this time
  bit  pix_halted = 1'b0;     // clk_pix is held low until cleared

  function automatic real half_ns(input int period_ps, input bit high);
    int first;
    first = (period_ps + 1) / 2;
    return (high ? first : period_ps - first) / 1000.0;
  endfunction

  initial begin
    wait (core_period_ps != 0);
    #(($urandom % core_period_ps) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(half_ns(core_period_ps, 1'b1));
      clk_core = 1'b0;
      #(half_ns(core_period_ps, 1'b0));
    end
  end

  initial begin
    #(($urandom % 1600) / 1000.0);
    forever begin
      clk_tl = 1'b1;
      #0.8;
      clk_tl = 1'b0;
      #0.8;
    end
  end

  initial begin
    #(($urandom % 5000) / 1000.0);
    forever begin
      clk_cfg = 1'b1;
      #2.5;
      clk_cfg = 1'b0;
      #2.5;
    end
  end

  // Stops take effect at the end of the low phase, so clk_pix never glitches.
  initial begin
    #(($urandom % 2105) / 1000.0);
    forever begin
      clk_pix = 1'b1;
      #(half_ns(pix_period_ps, 1'b1));
      clk_pix = 1'b0;
      #(half_ns(pix_period_ps, 1'b0));
      if (pix_stop_until > $realtime) #(pix_stop_until - $realtime);
      if (pix_halted) wait (!pix_halted);
    end
  end

  function automatic bit pix_stopped();
    return pix_halted || pix_stop_until > $realtime;
  endfunction

  // REGISTER SHADOW
  logic [31:0] shadow [0:15];  // what the register file should hold

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0:       return ID_VALUE;
      6:       return 32'd1920;
      8:       return 32'd1080;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      4:       return 32'h0000_0007;
      5, 6:    return 32'h0000_07FF;
      7, 8:    return 32'h0000_1FFF;
      9:       return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // IRQ_STATUS.pending must be set once STATUS.list_pending was read low after
  // the last clear and then read high.
  bit pending_low_seen = 1'b1;
  bit pending_must_be_set = 1'b0;

  // IRQ_STATUS.abandon must be set once ABANDON_COUNT was read to rise. After
  // a register reset the count is known again only from its first non-zero
  // read, because the snapshot that refreshes it carries no abandon.
  int abandon_read = -1;
  bit abandon_must_be_set = 1'b0;

  // LIST_INFO names the list whose packets arrive or a later one. The check
  // ends at a core reset within the case, after which a header offered
  // before it may still be taken, and after a register reset it waits for
  // the copy to read a list again.
  int header_list = -1;  // list of the last header taken
  bit list_info_stale = 1'b0;

  task automatic reset_shadow();
    for (int i = 0; i < 16; i++) shadow[i] = reset_value(i);
    pending_low_seen = 1'b0;
    pending_must_be_set = 1'b0;
    abandon_read = -1;
    abandon_must_be_set = 1'b0;
    list_info_stale = 1'b1;
  endtask

  // REGISTER PORT DRIVER
  bit cfg_busy = 1'b0;

  task automatic take_port();
    while (cfg_busy) @(negedge clk_cfg);
    cfg_busy = 1'b1;
  endtask

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic irq);
    int waited;
    take_port();
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    rdata = cfg_rdata;
    irq   = cfg_irq;
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    cfg_busy  = 1'b0;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    logic irq;
    cfg_access(1'b0, address, 32'b0, data, irq);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic irq;
    cfg_access(1'b1, address, data, ignored, irq);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // Case writes are read back, because every writable field reads its value.
  task automatic case_write(input logic [9:0] address, input logic [31:0] data);
    int index;
    index = address[9:2];
    reg_write(address, data);
    if (address[9:6] != 0) return;
    if (index == 3 && data[0]) begin
      pending_low_seen = 1'b0;
      pending_must_be_set = 1'b0;
    end else if (index == 1) begin
      expect_register(address, 32'b0, "CONTROL after a write");
    end else if (field_mask(index) != 0) begin
      shadow[index] = data & field_mask(index);
      expect_register(address, shadow[index], "read back");
    end
  endtask

  // STATUS READS
  bit list_info_seen = 1'b0;

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[31:3] !== 0) fail($sformatf("STATUS reads 0x%08h", status));
    if (status[0] === 1'b0) begin
      pending_low_seen = 1'b1;
    end else if (status[0] === 1'b1 && pending_low_seen) begin
      pending_must_be_set = 1'b1;
    end
  endtask

  task automatic read_irq_status(output logic [31:0] irq_status);
    logic irq;
    logic [31:0] again;
    cfg_access(1'b0, REG_IRQ_STATUS, 32'b0, irq_status, irq);
    if (irq_status[31:3] !== 0) fail($sformatf("IRQ_STATUS reads 0x%08h", irq_status));
    if (pending_must_be_set && irq_status[0] !== 1'b1)
      fail("IRQ_STATUS.pending is clear although STATUS.list_pending rose since it was cleared");
    if (abandon_must_be_set && irq_status[1] !== 1'b1)
      fail("IRQ_STATUS.abandon is clear although ABANDON_COUNT rose since the last reset");
    if ((irq_status & shadow[4]) != 0 && irq !== 1'b1)
      fail($sformatf("cfg_irq is low with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq_status, shadow[4]));
    if ((irq_status & shadow[4]) == 0 && irq !== 1'b0) begin
      // A cause may have been set since the read was taken, so ask again.
      cfg_access(1'b0, REG_IRQ_STATUS, 32'b0, again, irq);
      if ((again & shadow[4]) == 0 && irq !== 1'b0)
        fail($sformatf("cfg_irq is high with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", again, shadow[4]));
    end
  endtask

  task automatic check_list_info();
    logic [31:0] info, line_period;
    reg_read(REG_LIST_INFO, info);
    if (info[3:0] > 8 || info[7:4] != 0 || info[31:24] != 0)
      fail($sformatf("LIST_INFO reads 0x%08h", info));
    if (info[23:16] != 0) list_info_stale = 1'b0;
    if (header_list > 0 && !list_info_stale && info[23:16] < header_list)
      fail($sformatf("LIST_INFO names list %0d, although packets of list %0d arrived", info[23:16], header_list));
    if (list_info_seen || info[3:0] == 0) return;
    list_info_seen = 1'b1;
    reg_read(REG_LINE_PERIOD, line_period);
    if (params[14] != 0 && info[15:8] != params[14][7:0])
      fail($sformatf("bit rate of the first list is %0d, expected %0d", info[15:8], params[14]));
    if (params[14] != 0 && line_period != params[13])
      fail($sformatf("LINE_PERIOD is %0d, expected %0d", line_period, params[13]));
  endtask

  bit w1c_tested = 1'b0;

  // Once a run: clear IRQ_STATUS.pending with IRQ_ENABLE open, and see cfg_irq follow.
  task automatic test_interrupt();
    logic [31:0] earlier, later;
    logic irq;
    read_irq_status(earlier);
    if (earlier[0] !== 1'b1) return;
    w1c_tested = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    cfg_access(1'b0, REG_IRQ_STATUS, 32'b0, earlier, irq);
    if (irq !== 1'b1) fail("cfg_irq stays low with IRQ_STATUS.pending enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    pending_low_seen = 1'b0;
    pending_must_be_set = 1'b0;
    cfg_access(1'b0, REG_IRQ_STATUS, 32'b0, later, irq);
    if (later[0] !== 1'b0) fail("IRQ_STATUS.pending is not cleared by writing 1");
    if (earlier[1] === 1'b1 && later[1] !== 1'b1) fail("IRQ_STATUS.abandon is cleared by writing 0");
    if (later[0] === 1'b0 && later[1] === 1'b0 && irq !== 1'b0)
      fail("cfg_irq stays high after IRQ_STATUS was cleared");
    reg_write(REG_IRQ_ENABLE, shadow[4]);
    expect_register(REG_IRQ_ENABLE, shadow[4], "IRQ_ENABLE restored");
  endtask

  task automatic read_abandon_count();
    logic [31:0] count;
    reg_read(REG_ABANDON_COUNT, count);
    if (abandon_read >= 0 && count > abandon_read) abandon_must_be_set = 1'b1;
    if (abandon_read >= 0 || count != 0) abandon_read = count;
  endtask

  task automatic poll_status();
    logic [31:0] status, irq_status;
    read_status(status);
    read_abandon_count();
    read_irq_status(irq_status);
    check_list_info();
    if (!w1c_tested && irq_status[0] === 1'b1) test_interrupt();
  endtask

  // STATUS AFTER EACH FRAME
  // Read once the end-of-frame work has had longer than its 2.2 us. Each read
  // of a raised IRQ_STATUS.pending clears it, so that a later rise of
  // list_pending must raise it anew and a pending list that stays must not.
  localparam real STATUS_SETTLE_NS = 3000.0;

  function automatic string list_info_text(input logic [23:0] info);
    return $sformatf("count %0d, bit rate %0d, list %0d", info[3:0], info[15:8], info[23:16]);
  endfunction

  task automatic check_frame_status(input int frame);
    logic [31:0] expected, status, info, irq_status;
    expected = status_expected[frame];
    if (!expected[28]) return;
    if ($realtime < frame_end_time + STATUS_SETTLE_NS) #(frame_end_time + STATUS_SETTLE_NS - $realtime);
    read_status(status);
    reg_read(REG_LIST_INFO, info);
    read_irq_status(irq_status);
    if (status[0] !== expected[24])
      fail($sformatf("after frame %0d: STATUS.list_pending is %0b, expected %0b", frame, status[0], expected[24]));
    if (info[23:0] !== expected[23:0])
      fail($sformatf("after frame %0d: LIST_INFO reads %s, expected %s", frame, list_info_text(info[23:0]),
                     list_info_text(expected[23:0])));
    if (irq_status[0] !== expected[25])
      fail($sformatf("after frame %0d: IRQ_STATUS.pending is %0b, expected %0b", frame, irq_status[0], expected[25]));
    if (irq_status[0] === 1'b1) begin
      reg_write(REG_IRQ_STATUS, 32'h1);
      pending_low_seen = 1'b0;
      pending_must_be_set = 1'b0;
    end
  endtask

  // REGISTER PORT MONITOR
  int cfg_cycle = 0;
  int request_first = -100;
  int release_cycle = -100;
  bit request_previous = 1'b0;
  bit request_acked = 1'b0;
  bit cfg_reset_previous = 1'b0;

  always @(posedge clk_cfg) begin
    int latest;
    cfg_cycle++;
    if (rst_cfg_n && !cfg_reset_previous) release_cycle = cfg_cycle;
    if (checks_on) begin
      if ($isunknown({cfg_ack, cfg_irq})) fail("cfg_ack or cfg_irq is unknown");
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'b0) fail("cfg_rdata is not zero outside an acknowledge");
      if (!rst_cfg_n) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack during the register reset");
      end else begin
        if (cfg_req && !request_previous) begin
          request_first = cfg_cycle;
          request_acked = 1'b0;
        end
        // The first request after a register reset may wait for the synchronizer.
        latest = request_first + ((request_first - release_cycle <= 3) ? 5 : 2);
        if (cfg_ack === 1'b1) begin
          if (!cfg_req || request_acked || cfg_cycle < request_first + 2 || cfg_cycle > latest)
            fail($sformatf("cfg_ack %0d cycles after the first cycle of the request",
                           cfg_cycle - request_first));
          request_acked = 1'b1;
        end else if (cfg_req && !request_acked && cfg_cycle >= latest) begin
          fail($sformatf("no cfg_ack for the request to 0x%03h", cfg_addr));
          request_acked = 1'b1;
        end
      end
    end
    request_previous   = rst_cfg_n && cfg_req;
    cfg_reset_previous = rst_cfg_n;
  end

  // FRAME INTERRUPT
  // A snapshot flags IRQ_STATUS.frame from bit 0 of the count, which is right
  // only while the count advances at most once between two snapshots. That
  // premise is asserted at the pixel port in every run: the last kept words of
  // two frames never come closer than the longest snapshot interval. Only
  // running clk_pix cycles are counted, so a stopped clock adds nothing.
  localparam real SNAPSHOT_INTERVAL_NS = 68.0;
  localparam logic [31:0] IRQ_FRAME = 32'h4;
  localparam int CAUSE_WINDOW = 48;   // clk_cfg cycles after the last kept word
  localparam int RESET_WINDOW = 200;  // clk_cfg cycles after a reset alone

  longint pix_cycles = 0;
  longint last_word_pix = -1;
  longint closest_words = -1;  // over the whole run
  int     last_word_frame = -1;
  int     last_word_edge = 0;

  always @(posedge clk_pix) pix_cycles++;

  task automatic last_kept_word(input int frame);
    longint apart;
    if (last_word_pix >= 0) begin
      apart = pix_cycles - last_word_pix;
      if (closest_words < 0 || apart < closest_words) closest_words = apart;
      premise: assert (apart * pix_period_ns >= SNAPSHOT_INTERVAL_NS)
        else fail($sformatf("the last kept words of frames %0d and %0d are %0.1f ns apart, within the %0.0f ns snapshot interval",
                            frame - 1, frame, apart * pix_period_ns, SNAPSHOT_INTERVAL_NS));
    end
    last_word_pix = pix_cycles;
    last_word_edge = cfg_cycle;
    last_word_frame = frame;
  endtask

  // Rises and falls of cfg_irq, each numbered by the clk_cfg edge after which
  // it shows, as cfg_cycle counts them and as an acknowledge's edge is numbered.
  int irq_rises [$];
  int irq_falls [$];
  bit irq_level = 1'b0;

  always @(negedge clk_cfg) begin
    if (checks_on) begin
      if (cfg_irq === 1'b1 && !irq_level) irq_rises.push_back(cfg_cycle);
      if (cfg_irq !== 1'b1 && irq_level) irq_falls.push_back(cfg_cycle);
    end
    irq_level = cfg_irq === 1'b1;
  end

  function automatic string edges_text(input int edges [$], input int start);
    string text;
    if (edges.size() == 0) return "none";
    text = "";
    foreach (edges[i]) text = {text, (i == 0) ? "" : " ", $sformatf("+%0d", edges[i] - start)};
    return text;
  endfunction

  // HELD PORT
  // One access on a port already taken. The request rises at the first
  // falling edge of clk_cfg, after at least one, that follows edge
  // from_edge, and the edge at which cfg_ack rose is returned.
  task automatic held_access(input int from_edge, input bit write, input logic [9:0] address,
                             input logic [31:0] wdata, output logic [31:0] rdata, output int acked);
    int waited;
    do @(negedge clk_cfg);
    while (cfg_cycle < from_edge);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    acked = cfg_cycle;
    rdata = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  endtask

  task automatic held_read(input logic [9:0] address, output logic [31:0] data, input int from_edge = 0);
    int acked;
    held_access(from_edge, 1'b0, address, 32'b0, data, acked);
  endtask

  task automatic held_write(input logic [9:0] address, input logic [31:0] data, output int acked,
                            input int from_edge = 0);
    logic [31:0] ignored;
    held_access(from_edge, 1'b1, address, data, ignored, acked);
    if (address == REG_IRQ_ENABLE) shadow[4] = data & field_mask(4);
  endtask

  task automatic wait_edge(input int edge_number);
    while (cfg_cycle < edge_number) @(negedge clk_cfg);
  endtask

  // FRAME STEPS
  // Every frame of irq_frame has one step, which must see FRAME_COUNT advance
  // by exactly one and IRQ_STATUS.frame set once.
  int count_read = -1;   // FRAME_COUNT as the steps last read it
  int cause_first = -1;  // range of cause edges seen after a last kept word
  int cause_last = -1;
  int clear_steps = 0;
  int clear_same = 0;
  int enable_steps = 0;
  int enable_same = 0;

  task automatic note_cause(input int after_word);
    if (cause_first < 0 || after_word < cause_first) cause_first = after_word;
    if (after_word > cause_last) cause_last = after_word;
  endtask

  // A register reset in the blanking must find IRQ_STATUS.frame set
  function automatic bit register_reset_follows(input int frame);
    for (int i = 0; i < event_count; i++)
      if (events[i][63:48] == frame && events[i][47:32] == BLANKING && events[i][31:16] == EVENT_FRAME_CFG_RESET)
        return 1'b1;
    return 1'b0;
  endfunction

  // Count unchanged, frame bit clear, enable as given
  task automatic frame_step_start(input int frame, input logic [31:0] enable);
    logic [31:0] value;
    int acked;
    held_read(REG_FRAME_COUNT, value);
    if (count_read >= 0 && value != count_read)
      fail($sformatf("frame %0d: FRAME_COUNT reads %0d, %0d at the last read", frame, value, count_read));
    count_read = value;
    held_read(REG_IRQ_STATUS, value);
    if (value[2] !== 1'b0) fail($sformatf("frame %0d: IRQ_STATUS.frame is set again since its clear", frame));
    if (shadow[4] != enable) held_write(REG_IRQ_ENABLE, enable, acked);
    irq_rises.delete();
    irq_falls.delete();
  endtask

  // Frame bit as the step left it, one step of the count, then the clear
  task automatic frame_step_end(input int frame, input bit frame_set);
    logic [31:0] value;
    int acked;
    held_read(REG_IRQ_STATUS, value);
    if (value[2] !== frame_set)
      fail($sformatf("frame %0d: IRQ_STATUS.frame reads %0b after the step, expected %0b", frame, value[2], frame_set));
    if (cfg_irq !== |(value[2:0] & shadow[4][2:0]))
      fail($sformatf("frame %0d: cfg_irq is %0b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", frame, cfg_irq, value,
                     shadow[4]));
    held_read(REG_FRAME_COUNT, value);
    if (value != count_read + 1)
      fail($sformatf("frame %0d: FRAME_COUNT reads %0d after the frame's end, %0d before it", frame, value, count_read));
    count_read = value;
    if (register_reset_follows(frame)) return;
    held_write(REG_IRQ_STATUS, IRQ_FRAME, acked);
    held_read(REG_IRQ_STATUS, value);
    if (value[2] !== 1'b0) fail($sformatf("frame %0d: IRQ_STATUS.frame is not cleared by writing 1", frame));
    if (cfg_irq !== 1'b0) fail($sformatf("frame %0d: cfg_irq stays high after IRQ_STATUS.frame was cleared", frame));
  endtask

  // IRQ_STATUS.frame is cleared with its enable set, the clear acknowledged
  // target clk_cfg edges after the frame's last kept word. cfg_irq shows
  // the cause's edge, so the ports tell the outcomes apart: a cause before the
  // clear falls at the clear's edge, and one at or after it stays set.
  task automatic frame_clear_step(input int frame, input int target);
    int start, acked, cause;
    string outcome;
    take_port();
    frame_step_start(frame, IRQ_FRAME);
    wait (last_word_frame == frame);
    start = last_word_edge;
    if (cfg_cycle != start) fail($sformatf("frame %0d: the clear step was late for the last kept word", frame));
    held_write(REG_IRQ_STATUS, IRQ_FRAME, acked, start + target - 2);
    wait_edge(start + CAUSE_WINDOW);
    clear_steps++;
    cause = irq_rises.size() != 0 ? irq_rises[0] : -1;
    outcome = "wrong";
    if (irq_rises.size() != 1) begin
      fail($sformatf("frame %0d: with IRQ_ENABLE.frame set and the clear at +%0d, cfg_irq rose at %s, expected once",
                     frame, acked - start, edges_text(irq_rises, start)));
    end else if (cause < acked) begin
      if (irq_falls.size() != 1 || irq_falls[0] != acked)
        fail($sformatf("frame %0d: cause at +%0d, clear at +%0d, cfg_irq fell at %s", frame, cause - start,
                       acked - start, edges_text(irq_falls, start)));
      else outcome = "cleared";
    end else begin
      if (irq_falls.size() != 0)
        fail($sformatf("frame %0d: cause at +%0d, clear at +%0d, cfg_irq fell at %s", frame, cause - start,
                       acked - start, edges_text(irq_falls, start)));
      else outcome = cause == acked ? "same edge, kept" : "kept";
      if (cause == acked) clear_same++;
    end
    if (cause >= 0) note_cause(cause - start);
    $display("frame %0d: IRQ_STATUS.frame cleared at +%0d, cause at %s: %s", frame, acked - start,
             edges_text(irq_rises, start), outcome);
    frame_step_end(frame, cause >= acked);
    cfg_busy = 1'b0;
  endtask

  // IRQ_ENABLE.frame is set from 0 or cleared from 1, the write acknowledged
  // target edges after the last kept word. While the enable is clear the
  // cause's edge is hidden, so a read of IRQ_STATUS right before a set, or
  // right after a clear, bounds it to five edges. Where the range of cause
  // edges that the clear steps saw leaves only the write's own edge in those
  // bounds, the write is counted as landing in the cause's cycle.
  task automatic frame_enable_step(input int frame, input int target, input bit enable);
    logic [31:0] prior, later;
    int start, acked, low, high;
    string outcome, change;
    take_port();
    frame_step_start(frame, enable ? 32'h0 : IRQ_FRAME);
    wait (last_word_frame == frame);
    start = last_word_edge;
    if (cfg_cycle != start) fail($sformatf("frame %0d: the enable step was late for the last kept word", frame));
    enable_steps++;
    outcome = "wrong";
    low = -1;
    high = -1;
    if (enable) begin
      held_read(REG_IRQ_STATUS, prior, start + target - 6);
      held_write(REG_IRQ_ENABLE, IRQ_FRAME, acked);
      wait_edge(start + CAUSE_WINDOW);
      if (irq_rises.size() != 1 || irq_falls.size() != 0 || irq_rises[0] < acked
          || (prior[2] && irq_rises[0] != acked))
        fail($sformatf("frame %0d: with the enable set at +%0d and IRQ_STATUS.frame %0b before it, cfg_irq rose at %s and fell at %s",
                       frame, acked - start, prior[2], edges_text(irq_rises, start), edges_text(irq_falls, start)));
      else if (irq_rises[0] > acked) begin
        note_cause(irq_rises[0] - start);
        outcome = $sformatf("cause at +%0d", irq_rises[0] - start);
      end else if (prior[2]) begin
        outcome = "cause before the read";
      end else begin
        low = acked - 4;
        high = acked;
      end
    end else begin
      held_write(REG_IRQ_ENABLE, 32'h0, acked, start + target - 2);
      held_read(REG_IRQ_STATUS, later);
      wait_edge(start + CAUSE_WINDOW);
      if (irq_rises.size() > 1 || irq_rises.size() != irq_falls.size()
          || (irq_rises.size() == 1 && (irq_rises[0] >= acked || irq_falls[0] != acked)))
        fail($sformatf("frame %0d: with the enable cleared at +%0d, cfg_irq rose at %s and fell at %s", frame,
                       acked - start, edges_text(irq_rises, start), edges_text(irq_falls, start)));
      else if (irq_rises.size() == 1) begin
        note_cause(irq_rises[0] - start);
        outcome = $sformatf("cause at +%0d", irq_rises[0] - start);
      end else if (!later[2]) begin
        outcome = "cause after the read";
      end else begin
        low = acked;
        high = acked + 3;
      end
    end
    if (low >= 0) begin
      if (cause_first >= 0) begin
        if (low < start + cause_first) low = start + cause_first;
        if (high > start + cause_last) high = start + cause_last;
      end
      outcome = $sformatf("cause from +%0d to +%0d", low - start, high - start);
      if (low == acked && high == acked) begin
        enable_same++;
        outcome = "cause in the same edge";
      end
    end
    change = enable ? "set" : "cleared";
    $display("frame %0d: IRQ_ENABLE.frame %s at +%0d: %s", frame, change, acked - start, outcome);
    frame_step_end(frame, 1'b1);
    cfg_busy = 1'b0;
  endtask

  // After a reset alone, with the enable set, IRQ_STATUS.frame must be set
  // once if the count changed parity for the register side, else never. A set
  // bit is cleared at once, so that a second cause would show.
  task automatic watch_reset_cause(input int frame, input bit expect_set, input string what, input int start);
    int acked;
    while (cfg_cycle < start + RESET_WINDOW) begin
      @(negedge clk_cfg);
      if (irq_rises.size() == 1 && irq_falls.size() == 0) held_write(REG_IRQ_STATUS, IRQ_FRAME, acked);
    end
    if (irq_rises.size() != (expect_set ? 1 : 0))
      fail($sformatf("frame %0d: after %s, IRQ_STATUS.frame was set %0d times, expected %0d", frame, what,
                     irq_rises.size(), expect_set ? 1 : 0));
    $display("frame %0d: %s, IRQ_STATUS.frame set at %s", frame, what, edges_text(irq_rises, start));
  endtask

  // Core reset alone in the blanking
  task automatic frame_core_reset(input int frame);
    logic [31:0] value;
    int start, counted;
    take_port();
    frame_step_start(frame, IRQ_FRAME);
    counted = count_read;
    cfg_busy = 1'b0;
    start = cfg_cycle;
    apply_reset(EVENT_CORE_RESET, 0);
    take_port();
    watch_reset_cause(frame, counted % 2 == 1, $sformatf("a core reset from a count of %0d", counted), start);
    held_read(REG_FRAME_COUNT, value);
    if (value != 0) fail($sformatf("frame %0d: FRAME_COUNT reads %0d after a core reset", frame, value));
    count_read = 0;
    cfg_busy = 1'b0;
  endtask

  // STATUS COPIES
  // Registers that the register side copies from the core. STATUS bit 2 comes
  // from the pixel side and is left out.
  localparam int STATUS_COPIES = 7;
  localparam int REFRESH_CYCLES = 60;  // clk_cfg cycles for the snapshot after a register reset

  function automatic logic [9:0] status_copy(input int index);
    case (index)
      0:       return REG_STATUS;
      1:       return REG_LINE_PERIOD;
      2:       return REG_FRAME_PERIOD;
      3:       return REG_ABANDON_COUNT;
      4:       return REG_LIST_INFO;
      5:       return REG_WAKE_CYCLES;
      default: return REG_FRAME_COUNT;
    endcase
  endfunction

  function automatic logic [31:0] copied_bits(input int index, input logic [31:0] value);
    return index == 0 ? value & 32'h3 : value;
  endfunction

  // The reset falls one cycle before the acknowledge of a request is due, and
  // that acknowledge must never come.
  task automatic register_reset_in_request();
    @(negedge clk_cfg);
    cfg_req  = 1'b1;
    cfg_addr = REG_IRQ_STATUS;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    reset_shadow();
    @(negedge clk_cfg);
    cfg_req  = 1'b0;
    cfg_addr = '0;
    repeat (minimum_cycles(EVENT_CFG_RESET)) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // A register reset alone clears IRQ_STATUS, IRQ_ENABLE and the copies of the
  // status registers, and the snapshot after the configuration transfer
  // brings them back. IRQ_STATUS.frame is left set by the frame's step, so
  // that the reset must clear it. One reset is made for each copy, whose
  // first access reads that copy at its reset value, and the snapshot must
  // then restore it, raise IRQ_STATUS.pending where list_pending is set and
  // IRQ_STATUS.frame where the count is odd.
  // The resets wait until the end-of-frame work has settled, because a
  // snapshot still in flight is taken right after the release. The step
  // writes the registers back itself, before the blanking's events go on,
  // because a stopped clk_pix would hold the pixel side's transfer open and
  // merge the writes into it.
  task automatic frame_register_reset(input int frame, input logic [9:0] last);
    logic [31:0] value;
    logic [31:0] copied [0:STATUS_COPIES-1];
    logic [31:0] saved [0:15];
    int start, acked, counted;
    bit odd;
    if ($realtime < frame_end_time + STATUS_SETTLE_NS) #(frame_end_time + STATUS_SETTLE_NS - $realtime);
    take_port();
    saved = shadow;
    held_read(REG_FRAME_COUNT, value);
    if (value != count_read)
      fail($sformatf("frame %0d: FRAME_COUNT reads %0d before a register reset, %0d after the frame's end", frame,
                     value, count_read));
    counted = value;
    odd = value[0];
    held_read(REG_IRQ_STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("frame %0d: IRQ_STATUS.frame is clear before a register reset", frame));
    for (int i = 0; i < STATUS_COPIES; i++) held_read(status_copy(i), copied[i]);

    for (int i = 0; i < STATUS_COPIES; i++) begin
      if (i == 0) begin
        register_reset_in_request();
      end else begin
        @(negedge clk_cfg);
        pulse_reset(EVENT_CFG_RESET, minimum_cycles(EVENT_CFG_RESET));
      end
      start = cfg_cycle;
      irq_rises.delete();
      irq_falls.delete();
      held_read(status_copy(i), value);
      if (copied_bits(i, value) != 0)
        fail($sformatf("frame %0d: register 0x%03h reads 0x%0h in the first access after a register reset", frame,
                       status_copy(i), value));
      if (i == 0) begin
        held_read(REG_IRQ_ENABLE, value);
        if (value != 0) fail($sformatf("frame %0d: IRQ_ENABLE reads 0x%0h after a register reset", frame, value));
        held_write(REG_IRQ_ENABLE, IRQ_FRAME, acked);
        watch_reset_cause(frame, odd, $sformatf("a register reset with a count of %0d", counted), start);
      end else begin
        wait_edge(start + REFRESH_CYCLES);
      end
      held_read(status_copy(i), value);
      if (copied_bits(i, value) != copied_bits(i, copied[i]))
        fail($sformatf("frame %0d: register 0x%03h reads 0x%0h after a register reset, 0x%0h before it", frame,
                       status_copy(i), value, copied[i]));
      held_read(REG_IRQ_STATUS, value);
      if (value[0] !== copied[0][0])
        fail($sformatf("frame %0d: IRQ_STATUS.pending is %0b after a register reset with STATUS.list_pending %0b", frame,
                       value[0], copied[0][0]));
      if (i != 0 && value[2] !== odd)
        fail($sformatf("frame %0d: IRQ_STATUS.frame is %0b after a register reset with a count of %0d", frame,
                       value[2], counted));
    end
    $display("frame %0d: %0d register resets; STATUS 0x%0h, LINE_PERIOD %0d, FRAME_PERIOD %0d, ABANDON_COUNT %0d, LIST_INFO 0x%0h, WAKE_CYCLES %0d, FRAME_COUNT %0d restored",
             frame, STATUS_COPIES, copied[0], copied[1], copied[2], copied[3], copied[4], copied[5], copied[6]);
    held_write(REG_IRQ_STATUS, IRQ_FRAME, acked);
    cfg_busy = 1'b0;
    restore_registers(saved, last);
  endtask

  // Every window register, the grant, IRQ_ENABLE and a full update, the one
  // named by last going last, so that its write alone must start a transfer
  task automatic restore_registers(input logic [31:0] saved [0:15], input logic [9:0] last);
    logic [9:0] order [0:6];
    order = '{REG_WINDOW_X, REG_WINDOW_Y, REG_GRANT, REG_IRQ_ENABLE, REG_CONTROL, REG_WINDOW_WIDTH,
              REG_WINDOW_HEIGHT};
    foreach (order[i])
      if (order[i] != last) case_write(order[i], order[i] == REG_CONTROL ? 32'h1 : saved[order[i][9:2]]);
    case_write(last, saved[last[9:2]]);
  endtask

  task automatic frame_checks_summary();
    if (clear_steps + enable_steps == 0) return;
    $display("%s: %0d clears of IRQ_STATUS.frame, %0d in the cause's edge; %0d writes of IRQ_ENABLE.frame, %0d in the cause's edge as bounded by reads and the causes seen at +%0d to +%0d",
             test_name, clear_steps, clear_same, enable_steps, enable_same, cause_first, cause_last);
  endtask

  // EXPECTED PACKETS
  int  packet_first [0:1][0:MAX_PACKETS-1];
  int  packet_words [0:1][0:MAX_PACKETS-1];
  int  packet_total [0:1];
  int  next_packet [0:1];
  int  disturbed_end [0:1];  // packets below this index belong to a list that an event has cut
  bit  any_cut = 1'b0;

  function automatic logic [147:0] expected_word(input int half, input int index);
    return half != 0 ? expected_h1[index] : expected_h0[index];
  endfunction

  function automatic logic [127:0] expected_header(input int half, input int packet);
    logic [147:0] word;
    word = expected_word(half, packet_first[half][packet]);
    return word[127:0];
  endfunction

  function automatic bit expected_cut(input int half, input int packet);
    logic [147:0] word;
    word = expected_word(half, packet_first[half][packet]);
    return word[130];
  endfunction

  function automatic int expected_frame(input int half, input int packet);
    logic [147:0] word;
    word = expected_word(half, packet_first[half][packet]);
    return word[146:132];
  endfunction

  task automatic parse_expected(input int half);
    int index, packets, count;
    logic [147:0] word, payload;
    index = 0;
    packets = 0;
    while (index < expected_words[half]) begin
      word = expected_word(half, index);
      count = word[63:59];
      if ($isunknown(word) || word[147] || word[131] || !word[129] || word[128] || word[115] != half[0]
          || count == 0 || count > 16 || index + count >= expected_words[half]) begin
        fail($sformatf("expected_h%0d.mem: no packet header at line %0d", half, index));
        break;
      end
      if (word[130]) any_cut = 1'b1;
      for (int j = 1; j <= count; j++) begin
        payload = expected_word(half, index + j);
        if ($isunknown(payload) || payload[147] || payload[131] || payload[129] || payload[128] != (j == count)
            || payload[146:132] != word[146:132])
          fail($sformatf("expected_h%0d.mem: bad payload flags at line %0d", half, index + j));
      end
      packet_first[half][packets] = index;
      packet_words[half][packets] = count + 1;
      packets++;
      index += count + 1;
    end
    if (expected_word(half, expected_words[half]) !== {1'b1, 147'b0})
      fail($sformatf("expected_h%0d.mem holds more than %0d words", half, expected_words[half]));
    packet_total[half] = packets;
    next_packet[half] = 0;
    disturbed_end[half] = 0;
  endtask

  // RECEIVED PACKET
  logic [127:0] received [0:17];
  int  received_length = 0;
  bit  packet_open = 1'b0;
  bit  closing_allowed = 1'b0;  // a core reset hit an open packet
  int  packets_checked = 0;
  int  words_checked = 0;
  int  packets_shortened = 0;
  int  packets_skipped = 0;
  int  packets_closed = 0;
  int  packets_dropped = 0;

  // Pixels of fully received segments, for the workload figure.
  bit  header_seen = 1'b0;
  logic [7:0] counted_list;
  int  coded_frame = -1;
  bit  segment_ok [0:1];
  int  segment_chunk [0:1];
  longint segment_pixels = 0;

  function automatic bit received_equals(input int half, input int packet);
    logic [147:0] word;
    if (packet_words[half][packet] != received_length) return 1'b0;
    for (int i = 0; i < received_length; i++) begin
      word = expected_word(half, packet_first[half][packet] + i);
      if (received[i] !== word[127:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // An abandoned packet keeps the expected one's fields and leading payload.
  function automatic bit received_shortened(input int half, input int packet);
    logic [127:0] header, got;
    logic [147:0] word;
    header = expected_header(half, packet);
    got = received[0];
    if (!expected_cut(half, packet) || got[57] !== 1'b1 || got[58] !== 1'b1) return 1'b0;
    if ({got[127:64], got[56:0]} !== {header[127:64], header[56:0]}) return 1'b0;
    if (received_length > packet_words[half][packet]) return 1'b0;
    for (int i = 1; i < received_length; i++) begin
      word = expected_word(half, packet_first[half][packet] + i);
      if (received[i] !== word[127:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [7:0] packet_list(input int half, input int packet);
    logic [127:0] header;
    header = expected_header(half, packet);
    return header[123:116];
  endfunction

  function automatic int packet_row(input int half, input int packet);
    logic [127:0] header;
    header = expected_header(half, packet);
    return header[111:106];
  endfunction

  task automatic disturb(input int half);
    int last;
    logic [7:0] list;
    last = next_packet[half];
    list = packet_list(half, last);
    while (last < packet_total[half] && packet_list(half, last) == list) last++;
    disturbed_end[half] = last;
  endtask

  task automatic skip_row(input int half);
    logic [7:0] list;
    int row;
    list = packet_list(half, next_packet[half]);
    row = packet_row(half, next_packet[half]);
    while (next_packet[half] < packet_total[half] && packet_list(half, next_packet[half]) == list
           && packet_row(half, next_packet[half]) == row) begin
      next_packet[half]++;
      packets_skipped++;
    end
  endtask

  task automatic count_segment(input int half);
    logic [127:0] header;
    header = received[0];
    if (header[69:64] == 0) begin
      segment_ok[half] = 1'b1;
      segment_chunk[half] = 1;
    end else if (segment_ok[half] && header[69:64] == segment_chunk[half]) begin
      segment_chunk[half]++;
    end else begin
      segment_ok[half] = 1'b0;
    end
    if (header[58] && segment_ok[half] && header[123:116] == counted_list)
      segment_pixels += header[88:78];
  endtask

  task automatic report_mismatch(input int half, input int packet);
    logic [147:0] word;
    if (received[0] !== expected_header(half, packet) || received_length != packet_words[half][packet]) begin
      fail($sformatf("half %0d packet %0d: received header %032h with %0d words, expected %032h with %0d",
                     half, packet, received[0], received_length, expected_header(half, packet),
                     packet_words[half][packet]));
      return;
    end
    for (int i = 1; i < received_length; i++) begin
      word = expected_word(half, packet_first[half][packet] + i);
      if (received[i] !== word[127:0]) begin
        fail($sformatf("half %0d packet %0d, header %032h: payload word %0d is %032h, expected %032h",
                       half, packet, received[0], i, received[i], word[127:0]));
        return;
      end
    end
  endtask

  // Coding needs the frame's own pixels, so no packet can arrive before the
  // frame that codes its list has started.
  int header_frame = -1;  // the frame being driven when the last header was taken

  task automatic check_frame(input int half, input int packet);
    if (header_frame < expected_frame(half, packet))
      fail($sformatf("half %0d packet %0d of list %0d arrived in frame %0d, before frame %0d that codes it",
                     half, packet, packet_list(half, packet), header_frame, expected_frame(half, packet)));
  endtask

  task automatic match_packet(input int half);
    int packet;
    forever begin
      packet = next_packet[half];
      if (packet >= packet_total[half]) begin
        fail($sformatf("unexpected packet of half %0d, header %032h", half, received[0]));
        return;
      end
      if (received_equals(half, packet)) begin
        check_frame(half, packet);
        next_packet[half]++;
        packets_checked++;
        words_checked += received_length;
        count_segment(half);
        return;
      end
      if (received_shortened(half, packet)) begin
        check_frame(half, packet);
        disturb(half);
        skip_row(half);
        packets_skipped--;
        packets_shortened++;
        words_checked += received_length;
        segment_ok[half] = 1'b0;
        return;
      end
      // A cut packet may be missing, with the rest of its list in this half.
      if (expected_cut(half, packet) || packet < disturbed_end[half]) begin
        if (packet >= disturbed_end[half]) disturb(half);
        skip_row(half);
        segment_ok[half] = 1'b0;
        continue;
      end
      report_mismatch(half, packet);
      segment_ok[half] = 1'b0;
      for (int later = packet + 1; later < packet_total[half] && later <= packet + 64; later++)
        if (received_equals(half, later)) begin
          check_frame(half, later);
          next_packet[half] = later + 1;
          packets_checked++;
          words_checked += received_length;
          return;
        end
      return;
    end
  endtask

  task automatic packet_done();
    logic [127:0] header;
    logic [4:0] count;
    int half;
    header = received[0];
    count = header[63:59];
    half = header[115];
    // A core reset closes an open packet with a word of zeros, and the receiver drops it.
    if (closing_allowed && received[received_length-1] === 128'b0
        && (received_length != count + 1 || next_packet[half] >= packet_total[half]
            || !received_equals(half, next_packet[half]))) begin
      if (received_length == count + 1)
        fail($sformatf("a packet closed after a core reset has the %0d words its header states, header %032h",
                       received_length, header));
      packets_closed++;
      closing_allowed = 1'b0;
      return;
    end
    closing_allowed = 1'b0;
    if (header[127:124] !== 4'b0001 || count == 0 || received_length != count + 1) begin
      fail($sformatf("packet of %0d words with header %032h", received_length, header));
      return;
    end
    match_packet(half);
    note_sent(header);
  endtask

  task automatic finish_expected();
    int packet;
    for (int half = 0; half < 2; half++) begin
      while (next_packet[half] < packet_total[half]) begin
        packet = next_packet[half];
        if (expected_cut(half, packet) || packet < disturbed_end[half]) begin
          if (packet >= disturbed_end[half]) disturb(half);
          skip_row(half);
        end else begin
          fail($sformatf("half %0d: %0d packets missing from packet %0d, header %032h", half,
                         packet_total[half] - packet, packet, expected_header(half, packet)));
          next_packet[half] = packet_total[half];
        end
      end
    end
  endtask

  // TRANSPORT PORT MONITOR
  bit           word_held = 1'b0;
  logic [129:0] held_word;
  real          last_word_time = 0.0;

  always @(posedge clk_tl) begin
    if (checks_on) begin
      if ($isunknown({tl_valid, tl_start, tl_end})) fail("tl_valid, tl_start or tl_end is unknown");
      if (!rst_tl_n) begin
        if (tl_valid !== 1'b0) fail("tl_valid during the transport reset");
        word_held = 1'b0;
        if (packet_open) packets_dropped++;
        packet_open = 1'b0;
      end else begin
        if (word_held && (tl_valid !== 1'b1 || {tl_start, tl_end, tl_data} !== held_word))
          fail("tl_ word changed before it was taken");
        word_held = 1'b0;
        if (tl_valid === 1'b1 && tl_ready) begin
          last_word_time = $realtime;
          take_word();
        end else if (tl_valid === 1'b1) begin
          word_held = 1'b1;
          held_word = {tl_start, tl_end, tl_data};
        end
      end
    end
  end

  // DISJOINT RECTANGLES
  // The segments of one list's rectangles must never share a pixel, so every
  // first packet of a segment line is checked against the others of its list.
  logic [7:0] disjoint_list = 8'hff;
  logic [10:0] segment_start [int][$];
  logic [10:0] segment_end   [int][$];
  logic [2:0]  segment_rect  [int][$];

  task automatic check_disjoint(input logic [127:0] header);
    int key;
    logic [10:0] first, last;
    if (header[69:64] != 6'd0) return;
    if (header[123:116] != disjoint_list) begin
      segment_start.delete();
      segment_end.delete();
      segment_rect.delete();
      disjoint_list = header[123:116];
    end
    key = {header[115], header[111:100]};
    first = header[99:89];
    last = header[99:89] + header[88:78] - 11'd1;
    if (segment_start.exists(key)) begin
      foreach (segment_start[key][index]) begin
        if (segment_rect[key][index] != header[114:112] &&
            first <= segment_end[key][index] && segment_start[key][index] <= last)
          fail($sformatf("list %0d: rectangles %0d and %0d overlap on line %0d of half %0d",
                         header[123:116], segment_rect[key][index], header[114:112],
                         header[111:100], header[115]));
      end
    end
    segment_start[key].push_back(first);
    segment_end[key].push_back(last);
    segment_rect[key].push_back(header[114:112]);
  endtask

  task automatic take_word();
    if ($isunknown(tl_data)) fail("tl_data is unknown in a word taken");
    if (tl_start) begin
      if (packet_open) fail("a packet starts inside another");
      check_disjoint(tl_data);
      packet_open = 1'b1;
      received_length = 0;
      header_frame = frame_started;
      if (header_list >= 0) header_list = tl_data[123:116];
      if (!header_seen) begin
        header_seen = 1'b1;
        counted_list = tl_data[123:116];
        coded_frame = frame_started;
      end
    end else if (!packet_open) begin
      fail("a word outside any packet");
      return;
    end
    if (received_length == 18) begin
      fail("a packet longer than 17 words");
      packet_open = 1'b0;
      return;
    end
    received[received_length] = tl_data;
    received_length++;
    if (tl_end) begin
      packet_open = 1'b0;
      packet_done();
    end
  endtask


  // SEND BOUND
  // A tile found dirty in frame f must be sent by frame f + T, T being the tiles in the window,
  // plus one frame for every late frame in between, whether or not it is made dirty again while
  // it waits, so a find of a tile that already waits keeps the earlier limit. A find after the
  // tile was sent starts a new wait. The bound is decidable from the ports only in a case
  // without resets, tl_ready events or register writes after the first frame, and with a
  // B_line of at least one tile column and one segment (2,240 bits).
  localparam int BOUND_MIN_LINE_BITS = 2240;
  bit bound_on = 1'b0;
  int bound_tiles;
  int bound_columns;
  int bound_rows;
  int found_frame [0:63][0:29];  // pending find of each (row, global column), or -1
  int found_limit [0:63][0:29];  // last frame whose list may send it
  int list_frame [int];          // frame in which each list's first header arrived
  int bound_judged = 0;
  int bound_open = 0;

  function automatic bit late_frame(input int frame);
    return frame > 0 && short_blank(frame - 1) >= 0;
  endfunction

  task automatic start_bound();
    int kind;
    longint grant;
    bound_on = 1'b1;
    grant = -1;
    for (int i = 0; i < event_count; i++) begin
      kind = events[i][31:16];
      if (kind != EVENT_SHORT_BLANK && kind != EVENT_PIX_STOP && kind != EVENT_STOP_AT_LAST_WORD) bound_on = 1'b0;
    end
    for (int i = 0; i < write_count; i++) begin
      if (writes[i][79:64] != 0 || writes[i][63:48] != BLANKING) bound_on = 1'b0;
      else if (writes[i][41:32] == REG_GRANT) grant = writes[i][31:0];
    end
    if (grant * params[13] / 64 < BOUND_MIN_LINE_BITS) bound_on = 1'b0;
    bound_columns = (active_width + 127) / 128;
    bound_rows = (active_height + 63) / 64;
    bound_tiles = 2 * bound_columns * bound_rows;
    bound_judged = 0;
    bound_open = 0;
    list_frame.delete();
    foreach (found_frame[row, column]) found_frame[row][column] = -1;
  endtask

  // Finds of the frame that starts now, after the finds whose limit has passed are judged
  task automatic judge_bound(input int frame);
    logic [119:0] current_row, previous_row;
    int found, limit;
    if (!bound_on) return;
    for (int row = 0; row < bound_rows; row++)
      for (int column = 0; column < 2 * bound_columns; column++)
        if (found_frame[row][column] >= 0 && found_limit[row][column] < frame) begin
          fail($sformatf("tile (row %0d, global column %0d) found in frame %0d is not sent by frame %0d, T = %0d tiles",
                         row, column, found_frame[row][column], found_limit[row][column], bound_tiles));
          found_frame[row][column] = -1;
          bound_judged++;
        end
    found = late_frame(frame) ? frame + 1 : frame;
    limit = found + bound_tiles;
    for (int later = found + 1; later <= limit; later++)
      if (late_frame(later)) limit++;
    for (int row = 0; row < bound_rows; row++)
      for (int half = 0; half < 2; half++) begin
        current_row  = versions[(64 * frame + row) * 2 + half];
        previous_row = versions[(64 * (frame > 0 ? frame - 1 : 0) + row) * 2 + half];
        for (int column = 0; column < bound_columns; column++)
          if ((frame == 0 || current_row[8 * column +: 8] != previous_row[8 * column +: 8])
              && found_frame[row][half * bound_columns + column] < 0) begin
            found_frame[row][half * bound_columns + column] = found;
            found_limit[row][half * bound_columns + column] = limit;
          end
      end
  endtask

  // A packet sends its segment's tiles on the lines of their row. The list's coding frame is
  // the frame in which its first header arrived. An abandoned packet is also a mismatch in a
  // case without tl_ready events, which the comparison above has reported.
  task automatic note_sent(input logic [127:0] header);
    int list, coded, row, half, first, last;
    if (!bound_on) return;
    list = header[123:116];
    if (!list_frame.exists(list)) list_frame[list] = header_frame;
    coded = list_frame[list];
    if (header[57]) begin
      fail($sformatf("bound undecided: list %0d abandoned line %0d of half %0d", list, header[111:100], header[115]));
      return;
    end
    row = header[111:106];
    half = header[115];
    first = header[99:89] / 128;
    last = (header[99:89] + header[88:78] - 1) / 128;
    for (int column = first; column <= last && column < bound_columns; column++)
      if (row < bound_rows && found_frame[row][half * bound_columns + column] >= 0
          && found_frame[row][half * bound_columns + column] < coded) begin
        found_frame[row][half * bound_columns + column] = -1;
        bound_judged++;
      end
  endtask

  // Finds whose limit lies past the case's last frame stay undecided.
  task automatic finish_bound();
    if (!bound_on) return;
    judge_bound(frame_count);
    for (int row = 0; row < bound_rows; row++)
      for (int column = 0; column < 2 * bound_columns; column++)
        if (found_frame[row][column] >= 0) bound_open++;
    $display("%s: send bound of %0d frames, %0d finds judged, %0d past the last frame", test_name, bound_tiles,
             bound_judged, bound_open);
  endtask

  // CLOCK STOP AFTER THE LAST WORD
  // clk_pix stops at the falling edge after the rising edge that samples the frame's last
  // kept pair. The frame must end while it is stopped: counted, and its selection reported.
  task automatic stop_at_last_word(input int frame, input int microseconds);
    logic [31:0] count, info, status;
    real stop_end;
    @(posedge clk_pix);
    stop_end = $realtime + microseconds * 1000.0;
    pix_stop_until = stop_end;
    #((microseconds - 2) * 1000.0);
    if (!pix_stopped()) fail($sformatf("clk_pix runs again before the reads after frame %0d", frame));
    reg_read(REG_FRAME_COUNT, count);
    read_status(status);
    reg_read(REG_LIST_INFO, info);
    if (count != frame + 1)
      fail($sformatf("after frame %0d, with clk_pix stopped for %0d us: FRAME_COUNT reads %0d, expected %0d", frame,
                     microseconds - 2, count, frame + 1));
    if (status[0] !== status_expected[frame][24])
      fail($sformatf("after frame %0d, with clk_pix stopped for %0d us: STATUS.list_pending is %0b, expected %0b", frame,
                     microseconds - 2, status[0], status_expected[frame][24]));
    if (info[23:0] !== status_expected[frame][23:0])
      fail($sformatf("after frame %0d, with clk_pix stopped for %0d us: LIST_INFO reads %s, expected %s", frame,
                     microseconds - 2, list_info_text(info[23:0]), list_info_text(status_expected[frame][23:0])));
  endtask

  // CORE RESET WITH CLK_PIX STOPPED
  // clk_pix stops, rst_core_n falls after the given time for its minimum length, and after
  // the same time again the next frame's first cycle is put on the pins and clk_pix starts,
  // so that its first rising edge samples it. The core may drop that frame whole or take it
  // whole. Here the frame count, LINE_PERIOD and the packets are judged, and the probe
  // testbench watches that the core reads no word written before the reset.
  int stopped_frame_count = -1;  // frames counted after the reset, as read after the next frame

  task automatic core_reset_pix_stopped(input int frame, input int microseconds);
    @(negedge clk_pix);
    idle_pixels();
    pix_halted = 1'b1;
    #(microseconds * 1000.0);
    apply_reset(EVENT_CORE_RESET, 0);
    #(microseconds * 1000.0);
    start_frame_window();
    pix_valid       = 1'b1;
    pix_line_start  = 1'b1;
    pix_frame_start = 1'b1;
    pix_data        = pixel_word(frame + 1, 0, 0);
    pix_halted = 1'b0;
  endtask

  task automatic check_after_stopped_reset(input int frame);
    logic [31:0] count, line_period;
    if ($realtime < frame_end_time + STATUS_SETTLE_NS) #(frame_end_time + STATUS_SETTLE_NS - $realtime);
    reg_read(REG_FRAME_COUNT, count);
    reg_read(REG_LINE_PERIOD, line_period);
    stopped_frame_count = count;
    if (count == 1 && line_period != params[13])
      fail($sformatf("after frame %0d, the first after a core reset with clk_pix stopped: LINE_PERIOD reads %0d, expected %0d",
                     frame, line_period, params[13]));
    else if (count == 0 && line_period != 0)
      fail($sformatf("after frame %0d, dropped after a core reset with clk_pix stopped: LINE_PERIOD reads %0d, expected 0",
                     frame, line_period));
    else if (count > 1)
      fail($sformatf("after frame %0d, the first after a core reset with clk_pix stopped: FRAME_COUNT reads %0d", frame,
                     count));
    else
      $display("%s: frame %0d after the core reset was %s (LINE_PERIOD %0d)", test_name, frame,
               count == 1 ? "taken" : "dropped", line_period);
  endtask

  task automatic check_stopped_reset_count();
    logic [31:0] count;
    int reset_frame, expected;
    reset_frame = -1;
    for (int i = 0; i < event_count; i++)
      if (events[i][31:16] == EVENT_STOPPED_CORE_RESET) reset_frame = events[i][63:48];
    if (reset_frame < 0) return;
    if (stopped_frame_count < 0) begin
      fail("FRAME_COUNT was never read after the frame that followed the core reset");
      return;
    end
    expected = frame_count - reset_frame - 1 - (stopped_frame_count == 0 ? 1 : 0);
    reg_read(REG_FRAME_COUNT, count);
    if (count != expected)
      fail($sformatf("FRAME_COUNT is %0d after %0d frames since the core reset, expected %0d", count,
                     frame_count - reset_frame - 1, expected));
  endtask

  // REGISTER RESET IN A TRANSFER
  // A write starts a transfer whose request rises at the clk_cfg edge where the bench sees the
  // write's acknowledge, and rst_cfg_n falls so that its first edge is the next one. For the
  // pixel side clk_pix is held so that it samples the request 2 ns after it rises, which puts
  // the reset's first edge between the synchronizer's first sample and the copy into the
  // shadow. The core takes a word within about 4 ns, before that edge, so the core side's
  // transfer goes to a core held in reset, which is released after the register reset.
  localparam real PIX_SAMPLE_NS = 2.0;  // first clk_pix edge after the request

  task automatic register_reset_in_transfer(input bit core_side);
    logic [9:0] address;
    #(STATUS_SETTLE_NS);
    address = core_side ? REG_GRANT : REG_WINDOW_X;
    take_port();
    if (core_side) begin
      @(negedge clk_core);
      if (packet_open || tl_valid === 1'b1) closing_allowed = 1'b1;
      header_list = -1;
      rst_core_n = 1'b0;
    end
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = shadow[address[9:2]];
    do @(posedge clk_cfg);
    while (cfg_ack !== 1'b1);
    if (!core_side) pix_stop_until = $realtime + PIX_SAMPLE_NS;
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    pulse_reset(EVENT_CFG_RESET, minimum_cycles(EVENT_CFG_RESET));
    if (core_side) begin
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
    cfg_busy = 1'b0;
    expect_register(REG_ID, ID_VALUE, "first access after the register reset in a transfer");
  endtask

  // REGISTER RESET AFTER A PIXEL RESET
  // rst_pix_n is pulsed first, so the pixel side holds no configuration, and WINDOW_X is written
  // again. Call P1 the first clk_pix edge that samples the pixel request high once rst_pix_n has
  // risen. rst_cfg_n falls at the first falling edge of clk_cfg after P1 at which the write is
  // done, and the pixel side copies the word two clk_pix edges after P1, so at a slow clk_pix the
  // register reset ends before the copy. The write and the wait for P1 run side by side, because
  // the request may already be high when rst_pix_n rises.
  task automatic register_reset_after_pix_reset();
    logic [9:0] address;
    #(STATUS_SETTLE_NS);
    address = REG_WINDOW_X;
    @(negedge clk_pix);
    pulse_reset(EVENT_PIX_RESET, minimum_cycles(EVENT_PIX_RESET));
    take_port();
    fork
      begin
        wait (dut.pix_config_request === 1'b1);
        @(posedge clk_pix);
        @(negedge clk_cfg);
      end
      begin
        @(negedge clk_cfg);
        cfg_req   = 1'b1;
        cfg_write = 1'b1;
        cfg_addr  = address;
        cfg_wdata = shadow[address[9:2]];
        do @(posedge clk_cfg);
        while (cfg_ack !== 1'b1);
        @(negedge clk_cfg);
        cfg_req   = 1'b0;
        cfg_write = 1'b0;
        cfg_addr  = '0;
        cfg_wdata = '0;
      end
    join
    pulse_reset(EVENT_CFG_RESET, minimum_cycles(EVENT_CFG_RESET));
    cfg_busy = 1'b0;
    expect_register(REG_ID, ID_VALUE, "first access after the register reset after a pixel reset");
  endtask

  // PIXEL PATTERN
  function automatic logic [29:0] pattern(input int unsigned x, input int unsigned y,
                                          input int unsigned version, input int unsigned seed);
    int unsigned red, green, blue, noise, block;
    case (version % 4)
      0: begin
        block = ((x >> 4) ^ (y >> 4)) & 1;
        red   = block != 0 ? (37 * version) % 1024 : 200;
        green = (53 * version + 300) % 1024;
        blue  = block != 0 ? 900 : (11 * version) % 1024;
      end
      1: begin
        red   = (x + 13 * version) % 1024;
        green = (4 * y + 7 * version) % 1024;
        blue  = (2 * (x + y) + seed) % 1024;
      end
      2: begin
        noise = x * 32'd2654435761 + y * 32'd40503 + version * 32'd977 + seed;
        red   = (noise >> 4) % 1024;
        green = (noise >> 14) % 1024;
        blue  = (noise >> 22) % 1024;
      end
      default: begin
        red   = (x % 7 < 2 || y % 9 == 0) ? 60 : 980;
        green = red;
        blue  = red;
      end
    endcase
    return {red[9:0], green[9:0], blue[9:0]};
  endfunction

  function automatic logic [29:0] pixel(input int frame, input int half, input int x, input int y);
    int active_x, active_y;
    logic [119:0] row_versions;
    if (y >= window_y && y < window_y + window_height && x >= window_x && x < window_x + window_width) begin
      active_x = x - window_x;
      active_y = y - window_y;
      row_versions = versions[(64 * frame + (active_y >> 6)) * 2 + half];
      return pattern(active_x, active_y, row_versions[8 * (active_x >> 7) +: 8], pixel_seed);
    end
    return pattern(x, y, 255, pixel_seed);
  endfunction

  function automatic logic [119:0] pixel_word(input int frame, input int line, input int cycle);
    int x;
    x = 2 * cycle;
    return {pixel(frame, 1, x + 1, line), pixel(frame, 1, x, line),
            pixel(frame, 0, x + 1, line), pixel(frame, 0, x, line)};
  endfunction

  function automatic bit word_kept(input int line, input int cycle);
    return line >= window_y && line < window_y + window_height
           && 2 * cycle >= window_x && 2 * cycle < window_x + window_width;
  endfunction

  // A frame has a dirty tile when a version changed inside the window.
  function automatic bit frame_changed(input int frame);
    int rows, columns;
    logic [119:0] current_row, previous_row;
    if (frame == 0) return 1'b1;
    rows = (window_height + 63) / 64;
    columns = (window_width + 127) / 128;
    for (int row = 0; row < rows && row < 64; row++)
      for (int half = 0; half < 2; half++) begin
        current_row  = versions[(64 * frame + row) * 2 + half];
        previous_row = versions[(64 * (frame - 1) + row) * 2 + half];
        for (int column = 0; column < columns; column++)
          if (current_row[8 * column +: 8] != previous_row[8 * column +: 8]) return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit resets_near(input int frame);
    logic [63:0] entry;
    for (int i = 0; i < event_count; i++) begin
      entry = events[i];
      if ((entry[63:48] == frame || entry[63:48] + 1 == frame)
          && entry[31:16] != EVENT_READY_LOW && entry[31:16] != EVENT_READY_HIGH
          && entry[31:16] != EVENT_PIX_STOP && entry[31:16] != EVENT_SHORT_BLANK
          && entry[31:16] != EVENT_FRAME_CLEAR && entry[31:16] != EVENT_FRAME_ENABLE)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // RESETS
  task automatic pulse_reset(input int which, input int cycles);
    case (which)
      EVENT_CORE_RESET: begin
        if (packet_open || tl_valid === 1'b1) closing_allowed = 1'b1;
        header_list = -1;
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      EVENT_PIX_RESET: begin
        rst_pix_n = 1'b0;
        repeat (cycles) @(posedge clk_pix);
        @(negedge clk_pix);
        rst_pix_n = 1'b1;
      end
      EVENT_TL_RESET: begin
        rst_tl_n = 1'b0;
        repeat (cycles) @(posedge clk_tl);
        @(negedge clk_tl);
        rst_tl_n = 1'b1;
      end
      default: begin
        rst_cfg_n = 1'b0;
        reset_shadow();
        repeat (cycles) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    endcase
  endtask

  function automatic int minimum_cycles(input int which);
    return which == EVENT_CORE_RESET ? 16 : 8;
  endfunction

  // Resets that checkers watch are asserted on a falling edge of their own clock.
  task automatic apply_reset(input int kind, input int argument);
    logic [31:0] id;
    if (kind == EVENT_CFG_RESET || kind == EVENT_ALL_RESETS) take_port();
    if (kind == EVENT_TL_RESET || kind == EVENT_ALL_RESETS) @(negedge clk_tl);
    if (kind == EVENT_CFG_RESET) @(negedge clk_cfg);
    if (kind == EVENT_ALL_RESETS) begin
      if (packet_open || tl_valid === 1'b1) closing_allowed = 1'b1;
      pulse_all_resets();
    end else begin
      pulse_reset(kind, argument != 0 ? argument : minimum_cycles(kind));
    end
    if (kind == EVENT_CFG_RESET || kind == EVENT_ALL_RESETS) begin
      cfg_busy = 1'b0;
      expect_register(REG_ID, ID_VALUE, "first access after the register reset");
    end
    if (kind == EVENT_CORE_RESET) reg_write(REG_GRANT, shadow[9]);
  endtask

  // With no status field changing, the status registers keep their reset
  // values after a register reset until the core's snapshot that follows the
  // configuration transfer. The first access may start in the cycle after the
  // release, ahead of that snapshot.
  task automatic quiet_register_reset();
    logic [31:0] counted, refreshed;
    real limit;
    #1000.0;
    reg_read(REG_FRAME_COUNT, counted);
    if (counted == 0) fail("FRAME_COUNT reads 0 before the quiet register reset");
    take_port();
    @(negedge clk_cfg);
    pulse_reset(EVENT_CFG_RESET, minimum_cycles(EVENT_CFG_RESET));
    cfg_busy = 1'b0;
    expect_register(REG_FRAME_COUNT, 32'b0, "first access after a quiet register reset");
    limit = $realtime + 2000.0;
    do reg_read(REG_FRAME_COUNT, refreshed);
    while (refreshed != counted && $realtime < limit);
    if (refreshed != counted)
      fail($sformatf("FRAME_COUNT reads %0d 2 us after the register reset, %0d before it", refreshed, counted));
  endtask

  // EVENTS AND WRITES
  task automatic run_event(input int index, input bit in_blanking, input real line_time);
    logic [63:0] entry;
    int kind, argument;
    real offset;
    entry = events[index];
    kind = entry[31:16];
    argument = entry[15:0];
    event_done[index] = 1'b1;
    case (kind)
      EVENT_CORE_RESET, EVENT_PIX_RESET, EVENT_TL_RESET, EVENT_CFG_RESET, EVENT_ALL_RESETS: begin
        // In reset_random every reset lands at a new point of a transfer between
        // clocks, a FIFO write within a line or a configuration transfer in blanking.
        if (random_resets) begin
          offset = (reset_event_index * 0.6180339887) - $floor(reset_event_index * 0.6180339887);
          reset_event_index++;
          if (in_blanking) begin
            reg_write(REG_GRANT, shadow[9]);
            #(offset * 60.0);
          end else begin
            if ($realtime < line_time + offset * 8.0) #(line_time + offset * 8.0 - $realtime);
          end
        end
        apply_reset(kind, argument);
      end
      EVENT_READY_LOW: begin
        if (argument == 1) wait_one_word_left();
        else @(negedge clk_tl);
        tl_ready = 1'b0;
      end
      EVENT_READY_HIGH: begin
        @(negedge clk_tl);
        tl_ready = 1'b1;
      end
      EVENT_PIX_STOP: begin
        if (pix_stop_until < $realtime + argument * 1000.0) pix_stop_until = $realtime + argument * 1000.0;
      end
      EVENT_QUIET_CFG_RESET: quiet_register_reset();
      EVENT_SHORT_BLANK: ;  // applied by the stream itself
      EVENT_FRAME_CLEAR: frame_clear_step(entry[63:48], argument);
      EVENT_FRAME_ENABLE: frame_enable_step(entry[63:48], argument[14:0], argument[15]);
      EVENT_FRAME_CORE_RESET: frame_core_reset(entry[63:48]);
      EVENT_FRAME_CFG_RESET: frame_register_reset(entry[63:48], argument[9:0]);
      EVENT_STOP_AT_LAST_WORD, EVENT_STOPPED_CORE_RESET: ;  // applied by the stream itself
      EVENT_CFG_RESET_IN_TRANSFER: register_reset_in_transfer(argument != 0);
      EVENT_CFG_RESET_AFTER_PIX_RESET: register_reset_after_pix_reset();
      default: fail($sformatf("events.mem line %0d has kind %0d", index, kind));
    endcase
  endtask

  // Returns at the falling edge of clk_tl before a word is offered after which
  // exactly one word completes its packet.
  task automatic wait_one_word_left();
    real limit;
    int taken;
    limit = $realtime + 200.0;
    forever begin
      @(negedge clk_tl);
      taken = tl_start ? 1 : received_length + 1;
      if (tl_valid === 1'b1 && (tl_start || packet_open)
          && taken == (tl_start ? tl_data[63:59] : received[0][63:59]))
        return;
      if ($realtime > limit) begin
        fail("no packet offered its last word but one within 200 ns");
        return;
      end
    end
  endtask

  task automatic run_events(input int frame, input logic [15:0] line);
    logic [63:0] entry;
    real line_time;
    line_time = $realtime;
    for (int i = 0; i < event_count; i++) begin
      entry = events[i];
      if (entry[63:48] == frame && entry[47:32] == line) run_event(i, line == BLANKING, line_time);
    end
  endtask

  task automatic run_writes(input int frame, input logic [15:0] line);
    logic [79:0] entry;
    for (int i = 0; i < write_count; i++) begin
      entry = writes[i];
      if (entry[79:64] == frame && entry[63:48] == line) begin
        write_done[i] = 1'b1;
        case_write(entry[41:32], entry[31:0]);
      end
    end
  endtask

  function automatic bit line_has_work(input int frame, input int line);
    for (int i = 0; i < event_count; i++)
      if (events[i][63:48] == frame && events[i][47:32] == line) return 1'b1;
    for (int i = 0; i < write_count; i++)
      if (writes[i][79:64] == frame && writes[i][63:48] == line) return 1'b1;
    return 1'b0;
  endfunction

  task automatic line_job(input int frame, input int line);
    fork
      run_events(frame, 16'(line));
    join_none
    fork
      run_writes(frame, 16'(line));
    join_none
  endtask

  // BLANKING
  bit blanking_closing = 1'b0;
  bit blanking_done = 1'b1;
  real frame_end_time = 0.0;

  // While clk_pix is stopped after a changed frame, STATUS.list_pending must
  // be seen high once the selection has had its 4 us.
  task automatic watch_pending(input int frame);
    logic [31:0] status, irq_status;
    bit expect_pending, seen, judged;
    expect_pending = frame_changed(frame) && !resets_near(frame);
    seen = 1'b0;
    judged = 1'b0;
    while (pix_stopped()) begin
      read_status(status);
      read_irq_status(irq_status);
      if ($realtime > frame_end_time + 4500.0) judged = 1'b1;
      if (status[0] === 1'b1) seen = 1'b1;
      else if (seen && expect_pending) fail("STATUS.list_pending fell while clk_pix was stopped");
      repeat (100) if (pix_stopped()) @(negedge clk_cfg);
    end
    if (expect_pending && judged && !seen)
      fail($sformatf("STATUS.list_pending stayed low while clk_pix was stopped after frame %0d", frame));
  endtask

  task automatic blanking_job(input int frame);
    run_events(frame, BLANKING);
    run_writes(frame + 1, BLANKING);
    check_frame_status(frame);
    if (frame > 0 && event_argument(frame - 1, EVENT_STOPPED_CORE_RESET) >= 0) check_after_stopped_reset(frame);
    if (pix_stopped()) watch_pending(frame);
    while (!blanking_closing) begin
      poll_status();
      for (int i = 0; i < 200 && !blanking_closing; i++) @(negedge clk_cfg);
    end
    blanking_done = 1'b1;
  endtask

  // PIXEL STREAM
  task automatic start_frame_window();
    window_x      = shadow[5];
    window_width  = shadow[6];
    window_y      = shadow[7];
    window_height = shadow[8];
  endtask

  // A short blanking starts right after the last valid cycle of the frame's
  // last window line, leaving out the lines below the window.
  function automatic int short_blank(input int frame);
    return event_argument(frame, EVENT_SHORT_BLANK);
  endfunction

  function automatic int event_argument(input int frame, input int kind);
    for (int i = 0; i < event_count; i++)
      if (events[i][63:48] == frame && events[i][31:16] == kind) return events[i][15:0];
    return -1;
  endfunction

  task automatic drive_stream();
    int blank, last_line, stopped_reset;
    bit cut_short;
    bit first_on_pins;
    first_on_pins = 1'b0;
    for (int frame = 0; frame < frame_count; frame++) begin
      start_frame_window();
      if (frame == 0 && (window_width != active_width || window_height != active_height
                         || window_x != params[3] || window_y != params[4]))
        fail("the window written before the first frame differs from params.mem");
      blank = short_blank(frame);
      cut_short = blank >= 0;
      last_line = cut_short ? window_y + window_height - 1 : lines_per_frame - 1;
      if (!cut_short) blank = frame_blank;
      for (int line = 0; line <= last_line; line++) begin
        for (int cycle = 0; cycle < valid_cycles; cycle++) begin
          if (gap_before(cycle)) begin
            @(negedge clk_pix);
            idle_pixels();
          end
          if (first_on_pins) begin
            first_on_pins = 1'b0;
          end else begin
            @(negedge clk_pix);
            pix_valid       = 1'b1;
            pix_line_start  = cycle == 0;
            pix_frame_start = cycle == 0 && line == 0;
            pix_data        = pixel_word(frame, line, cycle);
          end
          if (cycle == 0 && line == 0) begin
            frame_started = frame;
            frame_first_valid[frame] = $realtime;
            judge_bound(frame);
          end
          frame_last_valid[frame] = $realtime;
          if (word_kept(line, cycle)) frame_end_time = $realtime;
          if (line == window_y + window_height - 1 && cycle == (window_x + window_width) / 2 - 1) begin
            last_kept_word(frame);
            if (event_argument(frame, EVENT_STOP_AT_LAST_WORD) > 0)
              fork
                stop_at_last_word(frame, event_argument(frame, EVENT_STOP_AT_LAST_WORD));
              join_none
          end
          if (cycle == 0 && line_has_work(frame, line))
            fork
              line_job(frame, line);
            join_none
        end
        if (line < last_line || !cut_short)
          repeat (line_blank - line_gaps) begin
            @(negedge clk_pix);
            idle_pixels();
          end
      end

      // A blanking too short for register accesses runs its events alone.
      stopped_reset = event_argument(frame, EVENT_STOPPED_CORE_RESET);
      blanking_closing = blank < 200 || stopped_reset >= 0;
      blanking_done = 1'b0;
      fork
        blanking_job(frame);
      join_none
      if (stopped_reset >= 0 && frame + 1 < frame_count) begin
        core_reset_pix_stopped(frame, stopped_reset);
        first_on_pins = 1'b1;
        continue;
      end
      for (int cycle = 0; cycle < blank; cycle++) begin
        @(negedge clk_pix);
        idle_pixels();
        if (cycle == blank - 60) blanking_closing = 1'b1;
      end
      blanking_closing = 1'b1;
      if (!blanking_done) begin
        fail($sformatf("the events and writes after frame %0d outlast its blanking", frame));
        wait (blanking_done);
      end
    end
  endtask

  // Gaps inside the window move no position, and the line period stays as
  // the case states because each gap is taken from the blank after the line.
  function automatic bit gap_before(input int cycle);
    int first, span;
    first = window_x / 2;
    span = window_width / 2;
    for (int gap = 1; gap <= line_gaps; gap++)
      if (cycle == first + gap * span / (line_gaps + 1)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic idle_pixels();
    pix_valid       = 1'b0;
    pix_line_start  = 1'b0;
    pix_frame_start = 1'b0;
    pix_data        = '0;
  endtask

  // Random inputs before the first reset leave the block in an arbitrary state.
  task automatic random_start();
    repeat (150) begin
      @(negedge clk_pix);
      pix_valid       = 1'($urandom % 2);
      pix_line_start  = ($urandom % 8) == 0;
      pix_frame_start = ($urandom % 32) == 0;
      pix_data        = 120'({$urandom, $urandom, $urandom, $urandom});
      tl_ready        = 1'($urandom % 2);
    end
    idle_pixels();
    tl_ready = 1'b1;
  endtask

  // ALL RESETS TOGETHER
  // Each reset runs in a process of its own, so that every one is released
  // after its own minimum length. Processes started by an event, rather than
  // a fork with join, keep the bench within what every simulator build takes.
  event      all_resets_start;
  bit  [3:0] all_resets_done;

  always begin
    @(all_resets_start);
    pulse_reset(EVENT_CORE_RESET, 16);
    all_resets_done[0] = 1'b1;
  end

  always begin
    @(all_resets_start);
    pulse_reset(EVENT_PIX_RESET, 8);
    all_resets_done[1] = 1'b1;
  end

  always begin
    @(all_resets_start);
    pulse_reset(EVENT_TL_RESET, 8);
    all_resets_done[2] = 1'b1;
  end

  always begin
    @(all_resets_start);
    pulse_reset(EVENT_CFG_RESET, 8);
    all_resets_done[3] = 1'b1;
  end

  task automatic pulse_all_resets();
    all_resets_done = 4'b0;
    -> all_resets_start;
    wait (all_resets_done == 4'b1111);
  endtask

  // START
  task automatic initial_reset();
    checks_on = 1'b0;
    #((1 + $urandom % 1000) / 1000.0);
    if (random_resets) random_start();
    @(negedge clk_tl);
    pulse_all_resets();
    pending_low_seen = 1'b1;
    abandon_read = 0;
    header_list = 0;
    list_info_stale = 1'b0;
    checks_on = 1'b1;
  endtask

  task automatic check_reset_values();
    logic [31:0] status;
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(10'h003, ID_VALUE, "ID at an unaligned address");
    for (int index = 1; index < 16; index++)
      if (index != 2) expect_register(10'(index * 4), reset_value(index), "reset value");
    read_status(status);
    if (status[0] !== 1'b0) fail("STATUS.list_pending is set after reset");
    expect_register(10'h040, 32'b0, "address outside the map");
    expect_register(10'h3FC, 32'b0, "address outside the map");
    reg_write(10'h040, 32'hFFFF_FFFF);
    expect_register(10'h040, 32'b0, "write outside the map");
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE fields");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    pending_low_seen = 1'b0;
    pending_must_be_set = 1'b0;
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    if (cfg_irq !== 1'b0) fail("cfg_irq is high with nothing enabled");
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    real limit;
    limit = $realtime + 20000.0;
    do begin
      read_status(status);
      if (status[2:1] === 2'b11) break;
      repeat (20) @(negedge clk_cfg);
    end while ($realtime < limit);
    if (status[2:1] !== 2'b11) fail($sformatf("STATUS reads 0x%0h, not configured after 20 us", status));
    #1000.0;
  endtask

  // END OF RUN
  task automatic drain();
    real start;
    start = $realtime;
    last_word_time = $realtime;
    while ($realtime - start < 200000.0) begin
      if (next_packet[0] >= packet_total[0] && next_packet[1] >= packet_total[1] && !packet_open) break;
      if ($realtime - last_word_time > 5000.0 && tl_valid !== 1'b1) break;
      #100.0;
    end
    #2000.0;
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int i = 0; i < event_count; i++)
      if (events[i][31:16] != EVENT_SHORT_BLANK && events[i][31:16] != EVENT_STOP_AT_LAST_WORD) return;
    if (lines_per_frame >= params[4] + params[2]) begin
      reg_read(REG_FRAME_COUNT, value);
      if (value != frame_count) fail($sformatf("FRAME_COUNT is %0d after %0d frames", value, frame_count));
    end
    if (!any_cut) begin
      expect_register(REG_ABANDON_COUNT, 32'b0, "ABANDON_COUNT with tl_ready high");
      reg_read(REG_IRQ_STATUS, value);
      if (value[1] !== 1'b0) fail("IRQ_STATUS.abandon is set with tl_ready high");
    end
    if (params[14] != 0 && !list_info_seen) fail("no list was ever reported in LIST_INFO");
  endtask

  task automatic workload_figures();
    real stretch;
    logic [31:0] wake, best;
    bit done;
    if (coded_frame < 0) begin
      fail("no packet arrived, so the pixel rate cannot be measured");
      return;
    end
    stretch = frame_last_valid[coded_frame] - frame_first_valid[coded_frame] + pix_period_ns;
    $display("FIGURE pixel_rate_mpps %0.1f", segment_pixels * 1000.0 / stretch);

    // Idle with clk_pix stopped, tl_ready high and the register port quiet.
    @(negedge clk_pix);
    pix_halted = 1'b1;
    #3000.0;
    pix_halted = 1'b0;

    // Wake with the first kept word of a new frame.
    start_frame_window();
    done = 1'b0;
    for (int line = 0; line < lines_per_frame && !done; line++)
      for (int cycle = 0; cycle < valid_cycles && !done; cycle++) begin
        @(negedge clk_pix);
        pix_valid       = 1'b1;
        pix_line_start  = cycle == 0;
        pix_frame_start = cycle == 0 && line == 0;
        pix_data        = pixel_word(frame_count - 1, line, cycle);
        done = word_kept(line, cycle);
      end
    @(negedge clk_pix);
    idle_pixels();

    best = 0;
    repeat (20) begin
      #100.0;
      reg_read(REG_WAKE_CYCLES, wake);
      if (wake[31:8] !== 0) fail($sformatf("WAKE_CYCLES reads 0x%08h", wake));
      if (wake[7:0] > best) best = wake[7:0];
    end
    if (best == 0) fail("WAKE_CYCLES stays zero after the wake");
    $display("FIGURE max_wake_cycles %0d", best);
  endtask

  task automatic check_all_applied();
    for (int i = 0; i < write_count; i++)
      if (!write_done[i]) fail($sformatf("writes.mem line %0d was never reached", i));
    for (int i = 0; i < event_count; i++)
      if (!event_done[i]) fail($sformatf("events.mem line %0d was never reached", i));
  endtask

  task automatic case_summary();
    $display("%s: %0d packets and %0d words checked, %0d packets shortened, %0d skipped, %0d closed by a core reset, %0d dropped by a transport reset",
             test_name, packets_checked, words_checked, packets_shortened, packets_skipped,
             packets_closed, packets_dropped);
  endtask

  task automatic summary();
    if (closest_words >= 0)
      $display("premise: the last kept words of two frames came at least %0d clk_pix cycles (%0.1f ns) apart, %0.1f times the %0.0f ns snapshot interval",
               closest_words, closest_words * pix_period_ns, closest_words * pix_period_ns / SNAPSHOT_INTERVAL_NS,
               SNAPSHOT_INTERVAL_NS);
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  // WATCHDOG
  // Each case arms its own; one left from an earlier case of the run does nothing.
  int case_index = 0;

  task automatic watchdog(input int index);
    real limit;
    real frame_time;
    frame_time = ((valid_cycles + line_blank) * lines_per_frame + frame_blank) * pix_period_ns;
    limit = 2.0 * (frame_count * frame_time) + 400000.0;
    for (int i = 0; i < event_count; i++)
      if (events[i][31:16] == EVENT_PIX_STOP) limit += 2000.0 * events[i][15:0];
    #(limit);
    if (index != case_index) return;
    fail($sformatf("watchdog: %s did not end within %0.0f ns", test_name, limit));
    case_summary();
    summary();
  endtask

  // CASE STATE
  // A run may hold several cases, each from a reset of all four domains.
  task automatic clear_case_state();
    frame_started = -1;
    last_word_pix = -1;
    last_word_frame = -1;
    irq_rises.delete();
    irq_falls.delete();
    count_read = -1;
    clear_steps = 0;
    clear_same = 0;
    enable_steps = 0;
    enable_same = 0;
    cause_first = -1;
    cause_last = -1;
    header_frame = -1;
    list_info_seen = 1'b0;
    w1c_tested = 1'b0;
    any_cut = 1'b0;
    received_length = 0;
    packet_open = 1'b0;
    closing_allowed = 1'b0;
    packets_checked = 0;
    words_checked = 0;
    packets_shortened = 0;
    packets_skipped = 0;
    packets_closed = 0;
    packets_dropped = 0;
    header_seen = 1'b0;
    coded_frame = -1;
    segment_pixels = 0;
    for (int half = 0; half < 2; half++) begin
      segment_ok[half] = 1'b0;
      segment_chunk[half] = 0;
    end
    disjoint_list = 8'hff;
    segment_start.delete();
    segment_end.delete();
    segment_rect.delete();
    blanking_closing = 1'b0;
    blanking_done = 1'b1;
    frame_end_time = $realtime;
    reset_event_index = 0;
    tl_ready = 1'b1;
    idle_pixels();
  endtask

  task automatic run_case(input string name);
    int first_error;
    test_name = name;
    $display("RUN %s", test_name);
    random_resets = test_name == "reset_random";
    first_error = errors;
    load_case();
    if (errors != first_error) summary();
    clear_case_state();
    parse_expected(0);
    parse_expected(1);
    reset_shadow();
    case_index++;
    fork
      watchdog(case_index);
    join_none

    initial_reset();
    check_reset_values();
    run_writes(0, BLANKING);
    start_bound();
    wait_configured();
    drive_stream();
    drain();
    finish_expected();
    finish_bound();
    check_stopped_reset_count();
    check_all_applied();
    check_counters();
    if (test_name == "workload") workload_figures();
    frame_checks_summary();
    case_summary();
  endtask

  // MAIN
  // +test=NAME runs one case, +test=NAME+NAME several in turn.
  initial begin
    real core_period;
    string names;
    int first;
    core_period = 1.176;
    if (!$value$plusargs("test=%s", names)) begin
      test_name = "none";
      fail("no +test=NAME given");
      summary();
    end
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ps = $rtoi(core_period * 1000.0 + 0.5);

    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        if (i == first) fail($sformatf("+test=%s names an empty case", names));
        else run_case(names.substr(first, i - 1));
        first = i + 1;
      end
    summary();
  end

endmodule
