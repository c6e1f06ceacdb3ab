// ============================================================================
// satl_tb.sv : self-checking top-level testbench of the bridge
// ============================================================================

module satl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_COMMANDS   = 2048;
  localparam int BUFFER_BEATS   = 2048;
  localparam int FIS_BEATS      = 1024;
  localparam int READ_THRESHOLD = 1024;
  localparam int PORT_ROOM      = 8192;
  localparam int PIPELINE_SLACK = 256;

  // command kinds
  localparam int KIND_READ    = 0;
  localparam int KIND_WRITE   = 1;
  localparam int KIND_TRIM    = 2;
  localparam int KIND_PASS    = 3;
  localparam int KIND_FORWARD = 4;
  localparam int KIND_LOCAL   = 5;

  // data direction
  localparam int DIR_NONE = 0;
  localparam int DIR_IN   = 1;
  localparam int DIR_OUT  = 2;

  // protocol at the drive
  localparam int PROTOCOL_NCQ      = 0;
  localparam int PROTOCOL_NON_DATA = 3;
  localparam int PROTOCOL_PIO_IN   = 4;
  localparam int PROTOCOL_PIO_OUT  = 5;
  localparam int PROTOCOL_DMA_IN   = 6;
  localparam int PROTOCOL_DMA_OUT  = 7;

  // expected status
  localparam int EXPECT_GOOD     = 0;
  localparam int EXPECT_CHECK    = 1;
  localparam int EXPECT_RESPONSE = 2;
  localparam int EXPECT_FULL     = 3;
  localparam int EXPECT_STATUS   = 4;

  // ATA Status Return descriptor checks
  localparam int DESC_ZERO     = 0;
  localparam int DESC_TASKFILE = 1;
  localparam int DESC_LOG      = 2;
  localparam int DESC_ANY      = 3;

  // data-in sources
  localparam int SOURCE_MEDIA = 0;
  localparam int SOURCE_MCU   = 1;

  // drive link states
  localparam int LINK_IDLE       = 0;
  localparam int LINK_READ       = 1;
  localparam int LINK_WRITE_WAIT = 2;
  localparam int LINK_WRITE_NEXT = 3;

  // drive non-queued states
  localparam int NONQ_IDLE      = 0;
  localparam int NONQ_START     = 1;
  localparam int NONQ_WAIT_DATA = 2;
  localparam int NONQ_LOG       = 3;

  // cycles after an error FIS is taken in which a queued command FIS may still begin
  localparam int RACE_CYCLES = 8;

  // cycles after a write activation is taken in which a FIS already handed over may still begin
  localparam int HANDOVER_CYCLES = 2;

  // drive NCQ error states
  localparam int ERROR_NONE     = 0;
  localparam int ERROR_WAIT_LOG = 1;
  localparam int ERROR_LOG_READ = 2;

  // beat tags of the drive transmit FIFO
  localparam int META_NONE      = 0;
  localparam int META_READ      = 1;
  localparam int META_SETUP     = 2;
  localparam int META_ACTIVATE  = 3;
  localparam int META_SIGNATURE = 4;
  localparam int META_LOG_END   = 5;
  localparam int META_BSY_CLEAR = 6;
  localparam int META_ERROR     = 7;

  // receive sinks of the drive
  localparam int SINK_DROP = 0;
  localparam int SINK_NCQ  = 1;
  localparam int SINK_NONQ = 2;

  // random streams
  localparam int RANDOM_HOST   = 0;
  localparam int RANDOM_DRIVE0 = 1;
  localparam int RANDOM_DRIVE1 = 2;
  localparam int RANDOM_MCU    = 3;
  localparam int RANDOM_TEST   = 4;

  // ==========================================================================
  // Command record
  // ==========================================================================

  typedef struct packed {
    logic [15:0] tag;
    int          port;
    int          lun;
    int          kind;
    int          dir;
    int          protocol;
    int          source;
    int          bytes;
    logic [47:0] lba;
    int          blocks;
    logic        fua;
    int          serial;
    int          phase;
    logic        to_drive;
    logic        to_mcu;
    logic        owns_tag;
    logic        lost;
    // taskfile expected at the drive
    logic [7:0]  ata_command;
    logic [15:0] ata_features;
    logic [15:0] ata_count;
    logic [47:0] ata_lba;
    logic [7:0]  ata_device;
    logic        ata_lba_checked;
    // drive answer of a non-queued command
    logic [7:0]  reply_status;
    logic [7:0]  reply_error;
    logic [15:0] reply_count;
    logic [47:0] reply_lba;
    logic [7:0]  reply_device;
    logic        reply_no_data;
    // expected status
    int          expect_kind;
    logic [7:0]  expect_code;
    logic [3:0]  expect_key;
    logic [7:0]  expect_asc;
    logic [7:0]  expect_ascq;
    int          desc_mode;
    logic [7:0]  desc_error;
    logic [7:0]  desc_status;
    logic [7:0]  desc_device;
    logic [15:0] desc_count;
    logic [47:0] desc_lba;
    // microcontroller answer
    logic [7:0]  mcu_status;
    logic [3:0]  mcu_key;
    logic [7:0]  mcu_asc;
    logic [7:0]  mcu_ascq;
    int          mcu_bytes;
    logic        mcu_seen;
    logic        hold_answer;
    logic        zero_fill;
    // host progress
    int          moved;
    int          requested;
    int          taken_packets;
    int          announced;
    int          announced_total;
    logic        awaiting;
    logic        done;
    // drive progress
    int          ncq_tag;
    logic        received;
    logic        link_started;
    logic        setup_seen;
    int          media_beats;
    int          link_beats;
    int          link_queued;
    int          trim_entries;
  } command_t;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real period_ns = 7.142;
  logic clk       = 1'b0;
  logic mcu_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic mcu_rst_n = 1'b0;
  int   cycle     = 0;
  int   mcu_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(7.1425) mcu_clk = ~mcu_clk;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge mcu_clk) mcu_cycle <= mcu_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         usb_cmd_valid   = 1'b0;
  wire          usb_cmd_ready;
  logic [127:0] usb_cmd_data    = '0;
  logic [15:0]  usb_cmd_stream  = '0;
  logic         usb_cmd_last    = 1'b0;
  logic         usb_dout_valid  = 1'b0;
  wire          usb_dout_ready;
  logic [127:0] usb_dout_data   = '0;
  logic [15:0]  usb_dout_stream = '0;
  logic         usb_dout_last   = 1'b0;
  wire          usb_din_valid;
  logic         usb_din_ready   = 1'b0;
  wire  [127:0] usb_din_data;
  wire  [15:0]  usb_din_stream;
  wire          usb_din_last;
  wire          usb_din_abort;
  wire          usb_sts_valid;
  logic         usb_sts_ready   = 1'b0;
  wire  [127:0] usb_sts_data;
  wire  [15:0]  usb_sts_stream;
  wire          usb_sts_last;
  wire          usb_sts_abort;
  wire          usb_erdy_valid;
  logic         usb_erdy_ready  = 1'b0;
  wire          usb_erdy_pipe;
  wire  [15:0]  usb_erdy_stream;
  wire  [2:0]   usb_erdy_count;

  wire  [1:0]   port_tx_valid;
  logic [1:0]   drive_tx_ready  = 2'b00;
  wire  [63:0]  port_tx_data [2];
  wire  [1:0]   port_tx_last;
  wire  [1:0]   port_tx_abort;
  logic [1:0]   drive_rx_valid  = 2'b00;
  wire  [1:0]   port_rx_ready;
  logic [63:0]  drive_rx_data [2] = '{default: '0};
  logic [1:0]   drive_rx_last   = 2'b00;

  logic         mcu_rx_valid    = 1'b0;
  wire          mcu_rx_ready;
  logic [31:0]  mcu_rx_data     = '0;
  logic         mcu_rx_last     = 1'b0;
  wire          mcu_tx_valid;
  logic         mcu_tx_ready    = 1'b0;
  wire  [31:0]  mcu_tx_data;
  wire          mcu_tx_last;
  wire          mcu_tx_abort;

  logic         test_mode       = 1'b0;
  wire  [15:0]  scan_out;

  satl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mcu_clk         (mcu_clk),
    .mcu_rst_n       (mcu_rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .usb_cmd_valid   (usb_cmd_valid),
    .usb_cmd_ready   (usb_cmd_ready),
    .usb_cmd_data    (usb_cmd_data),
    .usb_cmd_stream  (usb_cmd_stream),
    .usb_cmd_last    (usb_cmd_last),
    .usb_dout_valid  (usb_dout_valid),
    .usb_dout_ready  (usb_dout_ready),
    .usb_dout_data   (usb_dout_data),
    .usb_dout_stream (usb_dout_stream),
    .usb_dout_last   (usb_dout_last),
    .usb_din_valid   (usb_din_valid),
    .usb_din_ready   (usb_din_ready),
    .usb_din_data    (usb_din_data),
    .usb_din_stream  (usb_din_stream),
    .usb_din_last    (usb_din_last),
    .usb_din_abort   (usb_din_abort),
    .usb_sts_valid   (usb_sts_valid),
    .usb_sts_ready   (usb_sts_ready),
    .usb_sts_data    (usb_sts_data),
    .usb_sts_stream  (usb_sts_stream),
    .usb_sts_last    (usb_sts_last),
    .usb_sts_abort   (usb_sts_abort),
    .usb_erdy_valid  (usb_erdy_valid),
    .usb_erdy_ready  (usb_erdy_ready),
    .usb_erdy_pipe   (usb_erdy_pipe),
    .usb_erdy_stream (usb_erdy_stream),
    .usb_erdy_count  (usb_erdy_count),
    .sata0_tx_valid  (port_tx_valid[0]),
    .sata0_tx_ready  (drive_tx_ready[0]),
    .sata0_tx_data   (port_tx_data[0]),
    .sata0_tx_last   (port_tx_last[0]),
    .sata0_tx_abort  (port_tx_abort[0]),
    .sata0_rx_valid  (drive_rx_valid[0]),
    .sata0_rx_ready  (port_rx_ready[0]),
    .sata0_rx_data   (drive_rx_data[0]),
    .sata0_rx_last   (drive_rx_last[0]),
    .sata1_tx_valid  (port_tx_valid[1]),
    .sata1_tx_ready  (drive_tx_ready[1]),
    .sata1_tx_data   (port_tx_data[1]),
    .sata1_tx_last   (port_tx_last[1]),
    .sata1_tx_abort  (port_tx_abort[1]),
    .sata1_rx_valid  (drive_rx_valid[1]),
    .sata1_rx_ready  (port_rx_ready[1]),
    .sata1_rx_data   (drive_rx_data[1]),
    .sata1_rx_last   (drive_rx_last[1]),
    .mcu_rx_valid    (mcu_rx_valid),
    .mcu_rx_ready    (mcu_rx_ready),
    .mcu_rx_data     (mcu_rx_data),
    .mcu_rx_last     (mcu_rx_last),
    .mcu_tx_valid    (mcu_tx_valid),
    .mcu_tx_ready    (mcu_tx_ready),
    .mcu_tx_data     (mcu_tx_data),
    .mcu_tx_last     (mcu_tx_last),
    .mcu_tx_abort    (mcu_tx_abort)
  );

  // ==========================================================================
  // Random numbers, data patterns and errors
  // ==========================================================================

  int unsigned random_state [5] = '{default: 32'h1};
  int          error_count      = 0;
  logic        trace            = 1'b0;

  function automatic int unsigned random_next(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic logic chance(int stream, int percent);
    if (percent <= 0) return 1'b0;
    return (random_next(stream) % 100) < percent;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] host_word(int serial, int index);
    return mix({8'h5a, serial[23:0], index});
  endfunction

  function automatic logic [31:0] mcu_word(int serial, int index);
    logic [63:0] x;
    x = mix({8'hc3, serial[23:0], index});
    return x[31:0];
  endfunction

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (error_count >= 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Drive media
  // ==========================================================================

  logic [63:0] media_store [longint];

  function automatic longint media_key(int port, logic [47:0] lba, int index);
    longint address;
    address = (longint'(lba) << 6) + longint'(index);
    return (longint'(port) << 60) | address;
  endfunction

  function automatic logic [63:0] media_read(int port, logic [47:0] lba, int index);
    longint key;
    key = media_key(port, lba, index);
    if (media_store.exists(key)) return media_store[key];
    return mix(key ^ 64'h0f0f_1234_8765_abcd);
  endfunction

  function automatic void media_write(int port, logic [47:0] lba, int index, logic [63:0] value);
    media_store[media_key(port, lba, index)] = value;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  command_t     commands    [MAX_COMMANDS];
  logic [127:0] command_cdb [MAX_COMMANDS];
  int           command_count = 0;
  int           serial_next   = 1;
  int           tag_owner     [65536];
  int           awaiting_list [$];
  int           issue_queue   [2][$];
  int           port_outstanding [2] = '{0, 0};
  logic [127:0] parameter_store [int];
  logic [63:0]  trim_store      [int];

  // write room accounting
  int           write_requested_bytes [2] = '{0, 0};
  int           write_received_bytes  [2] = '{0, 0};

  // measurement hooks
  int           cut_id         = -1;
  int           cut_west_cycle = -1;
  int           cut_east_cycle = -1;
  int           iu_accept_cycles [$];

  initial begin
    for (int i = 0; i < 65536; i++) tag_owner[i] = -1;
  end

  function automatic int new_command(logic [15:0] tag, int lun);
    int id;
    id = command_count;
    if (id >= MAX_COMMANDS) begin
      fail("command table exhausted");
      return MAX_COMMANDS - 1;
    end
    command_count = command_count + 1;
    commands[id] = '0;
    command_cdb[id] = '0;
    commands[id].tag = tag;
    commands[id].lun = lun;
    commands[id].port = (lun == 0 || lun == 1) ? lun : -1;
    commands[id].serial = serial_next;
    serial_next = serial_next + 1;
    commands[id].phase = -1;
    commands[id].ncq_tag = -1;
    commands[id].source = SOURCE_MEDIA;
    commands[id].kind = KIND_LOCAL;
    commands[id].expect_kind = EXPECT_GOOD;
    commands[id].reply_status = 8'h50;
    commands[id].mcu_status = 8'h00;
    return id;
  endfunction

  function automatic void expect_good(int id);
    commands[id].expect_kind = EXPECT_GOOD;
  endfunction

  function automatic void expect_check(int id, logic [3:0] key, logic [7:0] asc, logic [7:0] ascq, int desc_mode);
    commands[id].expect_kind = EXPECT_CHECK;
    commands[id].expect_key = key;
    commands[id].expect_asc = asc;
    commands[id].expect_ascq = ascq;
    commands[id].desc_mode = desc_mode;
  endfunction

  function automatic void expect_response(int id, logic [7:0] code);
    commands[id].expect_kind = EXPECT_RESPONSE;
    commands[id].expect_code = code;
  endfunction

  // an answer from the bridge alone: no drive, no channel, no data
  function automatic void answer_locally(int id);
    commands[id].to_drive = 1'b0;
    commands[id].to_mcu = 1'b0;
    commands[id].owns_tag = 1'b0;
    commands[id].dir = DIR_NONE;
    commands[id].bytes = 0;
  endfunction

  function automatic void expect_full(int id);
    answer_locally(id);
    commands[id].expect_kind = EXPECT_FULL;
  endfunction

  function automatic void expect_not_ready(int id);
    answer_locally(id);
    expect_check(id, 4'h2, 8'h04, 8'h00, DESC_ZERO);
  endfunction

  function automatic void expect_overlap(int id);
    answer_locally(id);
    expect_response(id, 8'h0a);
  endfunction

  // the sense that an ATA error register gives
  function automatic void expect_ata_error(int id, logic [7:0] error, int desc_mode);
    if (error[6]) expect_check(id, 4'h3, 8'h11, 8'h04, desc_mode);
    else if (error[4]) expect_check(id, 4'h5, 8'h21, 8'h00, desc_mode);
    else expect_check(id, 4'hb, 8'h00, 8'h00, desc_mode);
  endfunction

  function automatic void set_descriptor(int id, logic [7:0] status, logic [7:0] error, logic [15:0] count,
                                         logic [47:0] lba, logic [7:0] device);
    commands[id].desc_status = status;
    commands[id].desc_error = error;
    commands[id].desc_count = count;
    commands[id].desc_lba = lba;
    commands[id].desc_device = device;
  endfunction

  function automatic int packets_of(int id);
    return (commands[id].bytes + 1023) / 1024;
  endfunction

  // ==========================================================================
  // CDB and IU builders
  // ==========================================================================

  function automatic logic [127:0] put_be(logic [127:0] cdb, int first, int count, logic [63:0] value);
    for (int i = 0; i < count; i++) cdb[8 * (first + i) +: 8] = value[8 * (count - 1 - i) +: 8];
    return cdb;
  endfunction

  function automatic logic [127:0] cdb_rw10(logic write, logic fua, logic [31:0] lba, logic [15:0] blocks);
    logic [127:0] cdb;
    cdb = '0;
    cdb[7:0] = write ? 8'h2a : 8'h28;
    cdb[15:8] = fua ? 8'h08 : 8'h00;
    cdb = put_be(cdb, 2, 4, 64'(lba));
    cdb = put_be(cdb, 7, 2, 64'(blocks));
    return cdb;
  endfunction

  function automatic logic [127:0] cdb_rw16(logic write, logic fua, logic [63:0] lba, logic [31:0] blocks);
    logic [127:0] cdb;
    cdb = '0;
    cdb[7:0] = write ? 8'h8a : 8'h88;
    cdb[15:8] = fua ? 8'h08 : 8'h00;
    cdb = put_be(cdb, 2, 8, lba);
    cdb = put_be(cdb, 10, 4, 64'(blocks));
    return cdb;
  endfunction

  function automatic logic [127:0] iu_header(logic [15:0] tag, int lun);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = 8'h01;
    beat[23:16] = tag[15:8];
    beat[31:24] = tag[7:0];
    beat[79:72] = lun[7:0];
    return beat;
  endfunction

  // ==========================================================================
  // Command makers
  // ==========================================================================

  // READ or WRITE (10) or (16)
  function automatic int make_rw(int lun, logic write, logic long_cdb, logic [63:0] lba, logic [31:0] blocks,
                                 logic fua, logic [15:0] tag);
    int id;
    id = new_command(tag, lun);
    command_cdb[id] = long_cdb ? cdb_rw16(write, fua, lba, blocks) : cdb_rw10(write, fua, lba[31:0], blocks[15:0]);
    commands[id].kind = write ? KIND_WRITE : KIND_READ;
    commands[id].protocol = PROTOCOL_NCQ;
    commands[id].lba = lba[47:0];
    commands[id].blocks = int'(blocks);
    commands[id].fua = fua;
    commands[id].ata_command = write ? 8'h61 : 8'h60;
    commands[id].ata_features = blocks[15:0];
    commands[id].ata_lba = lba[47:0];
    commands[id].ata_device = {fua, 7'h40};
    commands[id].ata_lba_checked = 1'b1;
    if (long_cdb && lba[63:48] != 0) begin
      answer_locally(id);
      expect_check(id, 4'h5, 8'h21, 8'h00, DESC_ZERO);
    end else if (long_cdb && blocks > 32'd65536) begin
      answer_locally(id);
      expect_check(id, 4'h5, 8'h24, 8'h00, DESC_ZERO);
    end else if (blocks == 0) begin
      answer_locally(id);
      expect_good(id);
    end else begin
      commands[id].dir = write ? DIR_OUT : DIR_IN;
      commands[id].bytes = int'(blocks) * 512;
      commands[id].to_drive = 1'b1;
      commands[id].owns_tag = 1'b1;
      expect_good(id);
    end
    return id;
  endfunction

  // ATA PASS-THROUGH (16) or (12)
  function automatic int make_pass(int lun, logic long_cdb, int protocol_field, logic [7:0] flags,
                                   logic [7:0] command, logic [15:0] features, logic [15:0] count,
                                   logic [47:0] lba, logic [7:0] device, logic [15:0] tag);
    int id;
    logic [127:0] cdb;
    logic extend;
    id = new_command(tag, lun);
    cdb = '0;
    extend = long_cdb;
    if (long_cdb) begin
      cdb[7:0] = 8'h85;
      cdb[15:8] = {3'b000, protocol_field[3:0], extend};
      cdb[23:16] = flags;
      cdb[31:24] = features[15:8];
      cdb[39:32] = features[7:0];
      cdb[47:40] = count[15:8];
      cdb[55:48] = count[7:0];
      cdb[63:56] = lba[31:24];
      cdb[71:64] = lba[7:0];
      cdb[79:72] = lba[39:32];
      cdb[87:80] = lba[15:8];
      cdb[95:88] = lba[47:40];
      cdb[103:96] = lba[23:16];
      cdb[111:104] = device;
      cdb[119:112] = command;
    end else begin
      cdb[7:0] = 8'ha1;
      cdb[15:8] = {3'b000, protocol_field[3:0], 1'b0};
      cdb[23:16] = flags;
      cdb[31:24] = features[7:0];
      cdb[39:32] = count[7:0];
      cdb[47:40] = lba[7:0];
      cdb[55:48] = lba[15:8];
      cdb[63:56] = lba[23:16];
      cdb[71:64] = device;
      cdb[79:72] = command;
    end
    command_cdb[id] = cdb;
    commands[id].kind = KIND_PASS;
    commands[id].ata_command = command;
    commands[id].ata_features = long_cdb ? features : {8'h00, features[7:0]};
    commands[id].ata_count = long_cdb ? count : {8'h00, count[7:0]};
    commands[id].ata_lba = long_cdb ? lba : {24'h0, lba[23:0]};
    commands[id].ata_device = device;
    commands[id].ata_lba_checked = 1'b1;
    commands[id].lba = commands[id].ata_lba;
    commands[id].blocks = int'(commands[id].ata_count);
    commands[id].to_drive = 1'b1;
    commands[id].owns_tag = 1'b1;
    case (protocol_field)
      3: commands[id].protocol = PROTOCOL_NON_DATA;
      4: commands[id].protocol = PROTOCOL_PIO_IN;
      5: commands[id].protocol = PROTOCOL_PIO_OUT;
      6: commands[id].protocol = flags[3] ? PROTOCOL_DMA_IN : PROTOCOL_DMA_OUT;
      default: commands[id].protocol = PROTOCOL_NON_DATA;
    endcase
    if (commands[id].protocol == PROTOCOL_NON_DATA) begin
      commands[id].dir = DIR_NONE;
    end else begin
      commands[id].dir = (commands[id].protocol == PROTOCOL_PIO_IN || commands[id].protocol == PROTOCOL_DMA_IN) ?
                         DIR_IN : DIR_OUT;
      commands[id].bytes = commands[id].blocks * 512;
    end
    if (flags[5]) begin
      expect_check(id, 4'h1, 8'h00, 8'h1d, DESC_TASKFILE);
    end else begin
      expect_good(id);
    end
    return id;
  endfunction

  // UNMAP with its parameter list; each descriptor gives LBA and count
  function automatic int make_unmap(int lun, logic [15:0] tag, int descriptors, logic [47:0] lbas [8],
                                    int counts [8], logic empty_list);
    int id;
    int list_bytes;
    int entries;
    int remaining;
    logic [47:0] lba;
    logic [7:0] list [4096];
    id = new_command(tag, lun);
    list_bytes = empty_list ? 0 : 16 * descriptors + 16;
    command_cdb[id] = put_be(128'h42, 7, 2, 64'(list_bytes));
    commands[id].kind = KIND_TRIM;
    commands[id].protocol = PROTOCOL_DMA_OUT;
    commands[id].dir = (list_bytes > 0) ? DIR_OUT : DIR_NONE;
    commands[id].bytes = list_bytes;
    commands[id].owns_tag = list_bytes > 0;
    expect_good(id);

    // parameter list, padded to whole beats
    for (int i = 0; i < 4096; i++) list[i] = 8'h00;
    if (list_bytes > 0) begin
      list[0] = 8'((list_bytes - 2) >> 8);
      list[1] = 8'(list_bytes - 2);
      list[2] = 8'((16 * descriptors) >> 8);
      list[3] = 8'(16 * descriptors);
      for (int d = 0; d < descriptors; d++) begin
        for (int i = 0; i < 8; i++) list[8 + 16 * d + i] = 8'(64'(lbas[d]) >> (8 * (7 - i)));
        for (int i = 0; i < 4; i++) list[16 + 16 * d + i] = 8'(counts[d] >> (8 * (3 - i)));
      end
    end
    for (int b = 0; b < list_bytes / 16; b++) begin
      logic [127:0] beat;
      for (int i = 0; i < 16; i++) beat[8 * i +: 8] = list[16 * b + i];
      parameter_store[id * 512 + b] = beat;
    end

    // TRIM entries of at most 65,535 blocks
    entries = 0;
    for (int d = 0; d < descriptors && list_bytes > 0; d++) begin
      remaining = counts[d];
      lba = lbas[d];
      while (remaining > 0) begin
        int piece;
        piece = (remaining > 65535) ? 65535 : remaining;
        trim_store[id * 131072 + entries] = {16'(piece), lba};
        entries = entries + 1;
        lba = lba + 48'(piece);
        remaining = remaining - piece;
      end
    end
    commands[id].trim_entries = entries;
    commands[id].blocks = (entries + 63) / 64;
    commands[id].ata_command = 8'h06;
    commands[id].ata_features = 16'h0001;
    commands[id].ata_count = 16'(commands[id].blocks);
    commands[id].ata_lba_checked = 1'b0;
    commands[id].to_drive = entries > 0;
    return id;
  endfunction

  // UNMAP whose entries need more blocks than one DATA SET MANAGEMENT can count; no entry is built
  function automatic int make_long_unmap(int lun, logic [47:0] lbas [$], logic [31:0] counts [$]);
    int id;
    int descriptors;
    int list_bytes;
    logic [7:0] list [4096];
    descriptors = lbas.size();
    id = new_command(fresh_tag(), lun);
    list_bytes = 16 * descriptors + 16;
    command_cdb[id] = put_be(128'h42, 7, 2, 64'(list_bytes));
    commands[id].kind = KIND_TRIM;
    commands[id].protocol = PROTOCOL_DMA_OUT;
    commands[id].dir = DIR_OUT;
    commands[id].bytes = list_bytes;
    commands[id].owns_tag = 1'b1;
    commands[id].to_drive = 1'b0;
    expect_check(id, 4'h5, 8'h26, 8'h00, DESC_ZERO);

    // parameter list, padded to whole beats
    for (int i = 0; i < 4096; i++) list[i] = 8'h00;
    list[0] = 8'((list_bytes - 2) >> 8);
    list[1] = 8'(list_bytes - 2);
    list[2] = 8'((16 * descriptors) >> 8);
    list[3] = 8'(16 * descriptors);
    for (int d = 0; d < descriptors; d++) begin
      for (int i = 0; i < 8; i++) list[8 + 16 * d + i] = 8'(64'(lbas[d]) >> (8 * (7 - i)));
      for (int i = 0; i < 4; i++) list[16 + 16 * d + i] = 8'(counts[d] >> (8 * (3 - i)));
    end
    for (int b = 0; b < list_bytes / 16; b++) begin
      logic [127:0] beat;
      for (int i = 0; i < 16; i++) beat[8 * i +: 8] = list[16 * b + i];
      parameter_store[id * 512 + b] = beat;
    end
    return id;
  endfunction

  // forwarded command and the microcontroller's answer
  function automatic int make_forward(int lun, logic [127:0] cdb, logic [15:0] tag, int data_bytes,
                                      logic [7:0] status, logic [3:0] key, logic [7:0] asc, logic [7:0] ascq);
    int id;
    id = new_command(tag, lun);
    command_cdb[id] = cdb;
    commands[id].kind = KIND_FORWARD;
    commands[id].to_mcu = 1'b1;
    commands[id].owns_tag = 1'b1;
    commands[id].source = SOURCE_MCU;
    commands[id].dir = (data_bytes > 0) ? DIR_IN : DIR_NONE;
    commands[id].bytes = data_bytes;
    commands[id].mcu_bytes = data_bytes;
    commands[id].mcu_status = status;
    commands[id].mcu_key = key;
    commands[id].mcu_asc = asc;
    commands[id].mcu_ascq = ascq;
    if (status == 8'h02) expect_check(id, key, asc, ascq, DESC_ZERO);
    else if (status == 8'h00) expect_good(id);
    else begin
      commands[id].expect_kind = EXPECT_STATUS;
      commands[id].expect_code = status;
    end
    return id;
  endfunction

  // ==========================================================================
  // Host: command pipe
  // ==========================================================================

  logic [127:0] iu_data    [$];
  logic [15:0]  iu_stream  [$];
  logic         iu_last    [$];
  int           iu_gap_percent = 0;

  function automatic void push_beat(logic [127:0] data, logic [15:0] stream, logic last);
    iu_data.push_back(data);
    iu_stream.push_back(stream);
    iu_last.push_back(last);
  endfunction

  // registers what a command is expected to do, then queues its IU
  function automatic void submit(int id);
    commands[id].awaiting = 1'b1;
    awaiting_list.push_back(id);
    if (commands[id].port >= 0) port_outstanding[commands[id].port]++;
    if (commands[id].owns_tag) tag_owner[commands[id].tag] = id;
    if (commands[id].to_drive) issue_queue[commands[id].port].push_back(id);
    push_beat(iu_header(commands[id].tag, commands[id].lun), commands[id].tag, 1'b0);
    push_beat(command_cdb[id], commands[id].tag, 1'b1);
  endfunction

  always @(posedge clk) begin : command_pipe
    logic presenting;
    presenting = usb_cmd_valid;
    if (usb_cmd_valid && usb_cmd_ready) begin
      if (usb_cmd_last) iu_accept_cycles.push_back(cycle);
      void'(iu_data.pop_front());
      void'(iu_stream.pop_front());
      void'(iu_last.pop_front());
      presenting = 1'b0;
    end
    if (!presenting) begin
      if (iu_data.size() > 0 && !chance(RANDOM_HOST, iu_gap_percent)) begin
        usb_cmd_valid <= 1'b1;
        usb_cmd_data <= iu_data[0];
        usb_cmd_stream <= iu_stream[0];
        usb_cmd_last <= iu_last[0];
      end else begin
        usb_cmd_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host: ERDY requests and data-out
  // ==========================================================================

  int   erdy_stall_percent = 0;
  logic erdy_hold          = 1'b0;
  int   dout_gap_percent   = 0;
  logic dout_hold          = 1'b0;
  int   dout_request_id      [$];
  int   dout_request_packets [$];
  int   dout_current      = -1;
  int   dout_packets_left = 0;
  int   dout_packet_beat  = 0;
  int   erdy_in_counts  [5] = '{0, 0, 0, 0, 0};

  function automatic void take_erdy(logic pipe, logic [15:0] stream, logic [2:0] count_field);
    int id;
    int count;
    int port;
    int bytes;
    id = tag_owner[stream];
    count = int'(count_field);
    if (trace) $display("trace %0d: ERDY pipe %0d stream %h count %0d", cycle, pipe, stream, count);
    if (id < 0) begin
      fail($sformatf("ERDY for stream %h, which has no command with data", stream));
      return;
    end
    if (count < 1 || count > 4) fail($sformatf("ERDY count %0d for stream %h", count, stream));
    if (pipe) begin
      if (commands[id].dir != DIR_OUT) begin
        fail($sformatf("data-out ERDY for stream %h, which moves no data out", stream));
        return;
      end
      if (commands[id].requested + count > packets_of(id)) begin
        fail($sformatf("ERDY asks stream %h for %0d packets, %0d remain", stream, count,
                       packets_of(id) - commands[id].requested));
        count = packets_of(id) - commands[id].requested;
      end
      port = commands[id].port;
      if (commands[id].kind == KIND_WRITE) begin
        bytes = commands[id].bytes - 1024 * commands[id].requested;
        if (bytes > 1024 * count) bytes = 1024 * count;
        if (!commands[id].setup_seen) begin
          if (commands[id].requested + count > 4)
            fail($sformatf("write %h is asked for more than one segment before its DMA Setup", stream));
          foreach (awaiting_list[i]) begin
            int other;
            other = awaiting_list[i];
            if (other != id && commands[other].kind == KIND_WRITE && commands[other].port == port &&
                commands[other].requested > 0 && !commands[other].setup_seen && !commands[other].lost)
              fail($sformatf("writes %h and %h both hold a segment of port %0d before their DMA Setup",
                             commands[other].tag, stream, port));
          end
        end
        write_requested_bytes[port] += bytes;
        // Requested data counts until the drive has taken it; a few beats may sit in the east pipeline
        // after their segment space was freed.
        if (write_requested_bytes[port] - write_received_bytes[port] > PORT_ROOM + PIPELINE_SLACK)
          fail($sformatf("port %0d is asked for %0d bytes of write data beyond what its drive took", port,
                         write_requested_bytes[port] - write_received_bytes[port]));
      end
      commands[id].requested += count;
      if (count > 0) begin
        dout_request_id.push_back(id);
        dout_request_packets.push_back(count);
      end
    end else begin
      if (commands[id].dir != DIR_IN) begin
        fail($sformatf("data-in ERDY for stream %h, which moves no data in", stream));
        return;
      end
      if (commands[id].announced_total + count > packets_of(id))
        fail($sformatf("ERDY announces %0d packets for stream %h, %0d remain", count, stream,
                       packets_of(id) - commands[id].announced_total));
      commands[id].announced += count;
      commands[id].announced_total += count;
      if (count >= 1 && count <= 4) erdy_in_counts[count]++;
    end
  endfunction

  function automatic logic [127:0] out_beat(int id, int index);
    if (commands[id].kind == KIND_TRIM) return parameter_store[id * 512 + index];
    return {host_word(commands[id].serial, 2 * index + 1), host_word(commands[id].serial, 2 * index)};
  endfunction

  // ERDY handshakes, kept while erdy_record is set
  logic        erdy_record = 1'b0;
  int          erdy_seen_cycle  [$];
  logic [15:0] erdy_seen_stream [$];

  always @(posedge clk) begin : erdy_channel
    if (usb_erdy_valid && usb_erdy_ready) begin
      take_erdy(usb_erdy_pipe, usb_erdy_stream, usb_erdy_count);
      if (erdy_record) begin
        erdy_seen_cycle.push_back(cycle);
        erdy_seen_stream.push_back(usb_erdy_stream);
      end
    end
    usb_erdy_ready <= !erdy_hold && !chance(RANDOM_HOST, erdy_stall_percent);
  end

  always @(posedge clk) begin : dout_pipe
    logic presenting;
    int   id;
    int   offset;
    presenting = usb_dout_valid;
    if (usb_dout_valid && usb_dout_ready) begin
      id = dout_current;
      if (id == cut_id && commands[id].moved == 0) cut_west_cycle = cycle;
      if (trace && dout_packet_beat == 0)
        $display("trace %0d: data-out packet of stream %h at byte %0d", cycle, commands[id].tag, commands[id].moved);
      commands[id].moved += 16;
      dout_packet_beat++;
      if (usb_dout_last) begin
        commands[id].taken_packets++;
        dout_packets_left--;
        dout_packet_beat = 0;
        if (dout_packets_left == 0) dout_current = -1;
      end
      presenting = 1'b0;
    end
    if (dout_current < 0 && dout_request_id.size() > 0) begin
      dout_current = dout_request_id.pop_front();
      dout_packets_left = dout_request_packets.pop_front();
      dout_packet_beat = 0;
    end
    if (!presenting) begin
      if (dout_current >= 0 && !dout_hold && !chance(RANDOM_HOST, dout_gap_percent)) begin
        id = dout_current;
        offset = commands[id].moved;
        usb_dout_valid <= 1'b1;
        usb_dout_data <= out_beat(id, offset / 16);
        usb_dout_stream <= commands[id].tag;
        usb_dout_last <= (dout_packet_beat == 63) || (offset + 16 >= commands[id].bytes);
      end else begin
        usb_dout_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Host: data-in
  // ==========================================================================

  int          din_stall_percent = 0;
  logic        din_hold          = 1'b0;
  logic        din_pause         = 1'b0;
  logic        din_open          = 1'b0;
  logic [15:0] din_stream_open   = '0;
  int          din_packet_beats  = 0;
  int          data_errors       = 0;
  int          din_stop_id       = -1;
  int          din_stop_bytes    = 0;

  function automatic logic [127:0] in_beat(int id, int index);
    if (commands[id].source == SOURCE_MCU)
      return {mcu_word(commands[id].serial, 4 * index + 3), mcu_word(commands[id].serial, 4 * index + 2),
              mcu_word(commands[id].serial, 4 * index + 1), mcu_word(commands[id].serial, 4 * index)};
    return {media_read(commands[id].port, commands[id].lba, 2 * index + 1),
            media_read(commands[id].port, commands[id].lba, 2 * index)};
  endfunction

  function automatic void take_din(logic [127:0] data, logic [15:0] stream, logic last);
    int id;
    logic [127:0] expected;
    logic expect_last;
    id = tag_owner[stream];
    if (id < 0 || commands[id].dir != DIR_IN) begin
      if (!(din_open && stream == din_stream_open))
        fail($sformatf("data-in beat for stream %h, which has no read", stream));
      din_open = 1'b1;
      din_stream_open = stream;
      if (last) din_open = 1'b0;
      return;
    end
    if (!din_open) begin
      if (trace) $display("trace %0d: data-in packet of stream %h at byte %0d", cycle, stream, commands[id].moved);
      if (commands[id].announced <= 0) fail($sformatf("data-in packet for stream %h without an ERDY", stream));
      din_open = 1'b1;
      din_stream_open = stream;
      din_packet_beats = 0;
    end else if (stream != din_stream_open) begin
      fail($sformatf("stream changes from %h to %h inside a data-in packet", din_stream_open, stream));
    end
    if (commands[id].moved >= commands[id].bytes) begin
      fail($sformatf("data-in beat beyond the %0d bytes of stream %h", commands[id].bytes, stream));
      return;
    end
    expected = in_beat(id, commands[id].moved / 16);
    if (commands[id].zero_fill && data == 0) expected = data;
    if (data !== expected) begin
      data_errors++;
      if (data_errors <= 4)
        fail($sformatf("data-in stream %h byte %0d: %h, expected %h", stream, commands[id].moved, data, expected));
    end
    commands[id].moved += 16;
    din_packet_beats++;
    if (id == din_stop_id && commands[id].moved == din_stop_bytes) din_hold = 1'b1;
    expect_last = (din_packet_beats == 64) || (commands[id].moved == commands[id].bytes);
    if (last != expect_last)
      fail($sformatf("data-in stream %h: last is %0d at beat %0d of the packet", stream, last, din_packet_beats));
    if (last) begin
      commands[id].announced--;
      din_open = 1'b0;
    end
  endfunction

  always @(posedge clk) begin : din_pipe
    if (usb_din_abort) begin
      din_open = 1'b0;
      din_pause = 1'b0;
    end else if (usb_din_valid && usb_din_ready) begin
      take_din(usb_din_data, usb_din_stream, usb_din_last);
    end
    usb_din_ready <= !din_hold && !(din_pause && din_open) && !chance(RANDOM_HOST, din_stall_percent);
  end

  // ==========================================================================
  // Host: status
  // ==========================================================================

  int           sts_stall_percent = 0;
  logic         sts_hold          = 1'b0;
  logic         sts_pause         = 1'b0;
  logic [127:0] sts_beat [3]      = '{default: '0};
  int           sts_count         = 0;
  logic [15:0]  sts_stream_first  = '0;
  int           status_seen       = 0;
  int           sts_stop_id       = -1;

  function automatic logic [7:0] byte_of(logic [127:0] beat, int index);
    return beat[8 * index +: 8];
  endfunction

  function automatic void check_sense(int id, logic [7:0] sense [22]);
    logic [47:0] lba;
    logic [15:0] count;
    string       name;
    name = $sformatf("sense of stream %h", commands[id].tag);
    if (sense[0] != 8'h72) fail($sformatf("%s: response code %h", name, sense[0]));
    if (sense[1] != {4'h0, commands[id].expect_key} || sense[2] != commands[id].expect_asc ||
        sense[3] != commands[id].expect_ascq)
      fail($sformatf("%s: key %h ASC %h ASCQ %h, expected %h %h %h", name, sense[1], sense[2], sense[3],
                     commands[id].expect_key, commands[id].expect_asc, commands[id].expect_ascq));
    if (sense[4] != 0 || sense[5] != 0 || sense[6] != 0 || sense[7] != 8'h0e)
      fail($sformatf("%s: bytes 4 to 7 are %h %h %h %h", name, sense[4], sense[5], sense[6], sense[7]));
    if (sense[8] != 8'h09 || sense[9] != 8'h0c)
      fail($sformatf("%s: descriptor header %h %h", name, sense[8], sense[9]));
    count = {sense[12], sense[13]};
    lba = {sense[18], sense[16], sense[14], sense[19], sense[17], sense[15]};
    case (commands[id].desc_mode)
      DESC_ZERO: begin
        if (sense[10] != 8'h01) fail($sformatf("%s: EXTEND byte %h", name, sense[10]));
        for (int i = 11; i < 22; i++)
          if (sense[i] != 0) fail($sformatf("%s: descriptor byte %0d is %h where no ATA command ran", name, i, sense[i]));
      end
      DESC_TASKFILE, DESC_LOG: begin
        if (sense[10] != 8'h01) fail($sformatf("%s: EXTEND byte %h", name, sense[10]));
        if (sense[11] != commands[id].desc_error || sense[21] != commands[id].desc_status)
          fail($sformatf("%s: error %h status %h, expected %h %h", name, sense[11], sense[21],
                         commands[id].desc_error, commands[id].desc_status));
        if (count != commands[id].desc_count || lba != commands[id].desc_lba)
          fail($sformatf("%s: count %h LBA %h, expected %h %h", name, count, lba,
                         commands[id].desc_count, commands[id].desc_lba));
        if (commands[id].desc_mode == DESC_TASKFILE && sense[20] != commands[id].desc_device)
          fail($sformatf("%s: device %h, expected %h", name, sense[20], commands[id].desc_device));
      end
      default: begin
        if (sense[10] != 8'h01) fail($sformatf("%s: EXTEND byte %h", name, sense[10]));
      end
    endcase
  endfunction

  function automatic void take_status();
    logic [127:0] first;
    logic [15:0]  tag;
    logic [7:0]   iu_id;
    logic         response;
    int           id;
    int           index;
    logic [7:0]   sense [22];
    first = sts_beat[0];
    iu_id = first[7:0];
    tag = {first[23:16], first[31:24]};
    if (trace) $display("trace %0d: status IU %h tag %h status %h, %0d beats", cycle, iu_id, tag, first[55:48], sts_count);
    status_seen++;
    if (tag != sts_stream_first) fail($sformatf("status IU tag %h on stream %h", tag, sts_stream_first));
    if (iu_id != 8'h03 && iu_id != 8'h04) begin
      fail($sformatf("status IU with IU ID %h for tag %h", iu_id, tag));
      return;
    end
    response = iu_id == 8'h04;

    // find the command
    id = -1;
    index = -1;
    foreach (awaiting_list[i]) begin
      int candidate;
      candidate = awaiting_list[i];
      if (id < 0 && commands[candidate].tag == tag &&
          response == (commands[candidate].expect_kind == EXPECT_RESPONSE)) begin
        id = candidate;
        index = i;
      end
    end
    if (id < 0) begin
      fail($sformatf("unexpected %s IU for tag %h", response ? "Response" : "Sense", tag));
      return;
    end
    awaiting_list.delete(index);
    commands[id].awaiting = 1'b0;
    commands[id].done = 1'b1;
    if (commands[id].port >= 0) port_outstanding[commands[id].port]--;
    if (commands[id].owns_tag && tag_owner[tag] == id) tag_owner[tag] = -1;

    // write data asked for and never taken, as for a command aborted by NCQ error recovery
    if (commands[id].kind == KIND_WRITE && commands[id].port >= 0) begin
      int asked;
      asked = 1024 * commands[id].requested;
      if (asked > commands[id].bytes) asked = commands[id].bytes;
      if (asked > 8 * commands[id].link_beats)
        write_requested_bytes[commands[id].port] -= asked - 8 * commands[id].link_beats;
    end

    // status after data
    if (commands[id].announced != 0 || (din_open && din_stream_open == tag))
      fail($sformatf("status of tag %h before its data-in (%0d bytes moved, %0d announced packets not sent)", tag,
                     commands[id].moved, commands[id].announced));
    if (commands[id].taken_packets != commands[id].requested)
      fail($sformatf("status of tag %h before its data-out was taken", tag));
    if (commands[id].expect_kind == EXPECT_GOOD && commands[id].moved != commands[id].bytes)
      fail($sformatf("GOOD status of tag %h after %0d of %0d bytes", tag, commands[id].moved, commands[id].bytes));
    if (byte_of(first, 1) != 0) fail($sformatf("status IU of tag %h: byte 1 is %h", tag, byte_of(first, 1)));

    // Response IU
    if (response) begin
      if (sts_count != 1) fail($sformatf("Response IU of tag %h has %0d beats", tag, sts_count));
      if (byte_of(first, 7) != commands[id].expect_code)
        fail($sformatf("Response IU of tag %h: code %h, expected %h", tag, byte_of(first, 7), commands[id].expect_code));
      for (int i = 4; i < 16; i++)
        if (i != 7 && byte_of(first, i) != 0)
          fail($sformatf("Response IU of tag %h: byte %0d is %h", tag, i, byte_of(first, i)));
      return;
    end

    // Sense IU
    if (byte_of(first, 4) != 0 || byte_of(first, 5) != 0)
      fail($sformatf("Sense IU of tag %h: status qualifier %h%h", tag, byte_of(first, 4), byte_of(first, 5)));
    for (int i = 7; i < 14; i++)
      if (byte_of(first, i) != 0) fail($sformatf("Sense IU of tag %h: byte %0d is %h", tag, i, byte_of(first, i)));
    case (commands[id].expect_kind)
      EXPECT_GOOD, EXPECT_FULL, EXPECT_STATUS: begin
        logic [7:0] status;
        status = (commands[id].expect_kind == EXPECT_GOOD) ? 8'h00 : 8'h28;
        if (commands[id].expect_kind == EXPECT_STATUS) status = commands[id].expect_code;
        if (byte_of(first, 6) != status)
          fail($sformatf("Sense IU of tag %h: status %h, expected %h", tag, byte_of(first, 6), status));
        if (byte_of(first, 14) != 0 || byte_of(first, 15) != 0 || sts_count != 1)
          fail($sformatf("Sense IU of tag %h: sense length %h%h in %0d beats, expected none", tag,
                         byte_of(first, 14), byte_of(first, 15), sts_count));
      end
      default: begin
        if (byte_of(first, 6) != 8'h02)
          fail($sformatf("Sense IU of tag %h: status %h, expected CHECK CONDITION", tag, byte_of(first, 6)));
        if (byte_of(first, 14) != 0 || byte_of(first, 15) != 8'd22 || sts_count != 3) begin
          fail($sformatf("Sense IU of tag %h: sense length %h%h in %0d beats", tag, byte_of(first, 14),
                         byte_of(first, 15), sts_count));
        end else begin
          for (int i = 0; i < 16; i++) sense[i] = byte_of(sts_beat[1], i);
          for (int i = 16; i < 22; i++) sense[i] = byte_of(sts_beat[2], i - 16);
          for (int i = 6; i < 16; i++)
            if (byte_of(sts_beat[2], i) != 0) fail($sformatf("Sense IU of tag %h: padding byte %0d", tag, 32 + i));
          check_sense(id, sense);
        end
      end
    endcase
  endfunction

  always @(posedge clk) begin : status_pipe
    if (usb_sts_abort) begin
      sts_count = 0;
      sts_pause = 1'b0;
    end else if (usb_sts_valid && usb_sts_ready) begin
      if (sts_count == 0) sts_stream_first = usb_sts_stream;
      else if (usb_sts_stream != sts_stream_first) fail("status stream changes inside an IU");
      if (sts_count < 3) sts_beat[sts_count] = usb_sts_data;
      sts_count++;
      if (sts_count > 3) fail($sformatf("status IU of stream %h is longer than three beats", sts_stream_first));
      if (usb_sts_last) begin
        if (sts_count <= 3) take_status();
        sts_count = 0;
      end
    end
    // hold the pipe again once the status of sts_stop_id has been taken
    if (sts_stop_id >= 0 && commands[sts_stop_id].done) begin
      sts_hold = 1'b1;
      sts_stop_id = -1;
    end
    usb_sts_ready <= !sts_hold && !(sts_pause && sts_count > 0) && !chance(RANDOM_HOST, sts_stall_percent);
  end

  // ==========================================================================
  // Drives: state
  // ==========================================================================

  logic [64:0] drive_fifo     [2][$];
  int          drive_meta     [2][$];
  logic [64:0] drive_pending  [2][$];
  int          drive_pending_meta [2][$];
  int          drive_fifo_sent    [2] = '{0, 0};
  logic        drive_fis_open     [2] = '{1'b0, 1'b0};
  int          drive_fis_left     [2] = '{0, 0};
  int          drive_queue        [2][$];
  int          drive_plan         [2][$];
  int          drive_ncq          [2][32];
  int          drive_outstanding  [2] = '{0, 0};
  int          drive_occupancy    [2] = '{0, 0};
  int          drive_reserved     [2] = '{0, 0};
  int          drive_link_state   [2] = '{LINK_IDLE, LINK_IDLE};
  int          drive_link_id      [2] = '{-1, -1};
  int          drive_chunk        [2] = '{0, 0};
  int          drive_chunk_got    [2] = '{0, 0};
  logic [31:0] drive_sdb_mask     [2] = '{32'h0, 32'h0};
  int          drive_sdb_wait     [2] = '{-1, -1};
  int          media_credit       [2] = '{0, 0};

  // start and reset
  logic        drive_srst           [2] = '{1'b0, 1'b0};
  logic        drive_ready          [2] = '{1'b0, 1'b0};
  int          drive_signature_wait [2] = '{-1, -1};
  logic        drive_frozen         [2] = '{1'b0, 1'b0};
  logic        drive_absent         [2] = '{1'b0, 1'b0};
  logic        signature_seen       [2] = '{1'b0, 1'b0};
  int          srst_count           [2] = '{0, 0};

  // non-queued command
  int          nonq_state [2] = '{NONQ_IDLE, NONQ_IDLE};
  int          nonq_id    [2] = '{-1, -1};
  int          nonq_block [2] = '{0, 0};
  int          nonq_beats [2] = '{0, 0};
  int          nonq_wait  [2] = '{0, 0};
  logic        nonq_log_pio [2] = '{1'b0, 1'b0};

  // receive parser
  int          receive_count   [2] = '{0, 0};
  logic [63:0] receive_beat    [2][3];
  int          receive_sink    [2] = '{SINK_DROP, SINK_DROP};
  logic        receive_data    [2] = '{1'b0, 1'b0};

  // NCQ errors
  int          error_state     [2] = '{ERROR_NONE, ERROR_NONE};
  int          failed_id       [2] = '{-1, -1};
  int          inject_sdb_id   [2] = '{-1, -1};
  logic        inject_register [2] = '{1'b0, 1'b0};
  logic        inject_free_tag [2] = '{1'b0, 1'b0};
  logic        inject_nq       [2] = '{1'b0, 1'b0};
  int          inject_log_tag  [2] = '{-1, -1};
  int          log_tag         [2] = '{0, 0};
  logic [7:0]  inject_status   [2] = '{8'h41, 8'h41};
  logic [7:0]  inject_error    [2] = '{8'h40, 8'h40};
  logic [7:0]  inject_device   [2] = '{8'h40, 8'h40};
  logic [47:0] inject_lba      [2] = '{48'h0, 48'h0};
  logic [15:0] inject_count    [2] = '{16'h0, 16'h0};
  logic        log_hold        [2] = '{1'b0, 1'b0};
  logic        log_ext         [2] = '{1'b0, 1'b0};
  int          log_reads       [2] = '{0, 0};
  logic        log_pending     [2] = '{1'b0, 1'b0};
  int          log_tail_delay  [2] = '{0, 0};
  int          drive_commands  [2] = '{0, 0};
  int          inject_sdb_cycle  [2] = '{0, 0};
  int          error_taken_cycle [2] = '{-1, -1};
  int          race_count        [2] = '{0, 0};
  logic        log_end_clears    [2] = '{1'b0, 1'b0};

  // BSY and write activation as the drive sees them
  logic        drive_bsy          [2] = '{1'b0, 1'b0};
  logic        bsy_offer_failed   [2] = '{1'b0, 1'b0};
  int          tx_offer_cycle     [2] = '{-1, -1};
  logic        setup_auto         [2] = '{1'b0, 1'b0};
  logic        activation_pending [2] = '{1'b0, 1'b0};
  logic        activation_exempt  [2] = '{1'b0, 1'b0};
  int          activation_cycle   [2] = '{-1, -1};
  int          activation_count   [2] = '{0, 0};

  // behaviour
  int          drive_allow        [2] = '{-1, -1};
  int          drive_pick         [2][$];
  int          drive_reorder      [2] = '{1, 1};
  int          drive_lookahead    [2] = '{2, 2};
  logic        drive_in_order     [2] = '{1'b0, 1'b0};
  logic        write_reserved_all [2] = '{1'b0, 1'b0};
  int          drive_tx_stall     [2] = '{0, 0};
  int          drive_rx_gap       [2] = '{0, 0};
  int          drive_sdb_delay    [2] = '{0, 0};
  logic        drive_sdb_hold     [2] = '{1'b0, 1'b0};
  logic        drive_split        [2] = '{1'b0, 1'b0};
  int          drive_auto_percent [2] = '{0, 0};
  int          queue_depth        [2] = '{32, 32};
  int          activate_cycle     [2] = '{-1, -1};
  int          media_rate         [2] = '{15, 15};

  // media rate windows
  logic        window_open      [2] = '{1'b0, 1'b0};
  logic        window_request   [2] = '{1'b0, 1'b0};
  int          window_beats     [2] = '{0, 0};
  int          window_periods   [2] = '{0, 0};
  int          window_idle      [2] = '{0, 0};
  int          window_full      [2] = '{0, 0};
  int          window_dry       [2] = '{0, 0};
  int          period_beats     [2] = '{0, 0};
  int          period_idle      [2] = '{0, 0};
  int          period_full      [2] = '{0, 0};
  int          period_dry       [2] = '{0, 0};
  int          phase_last       [3] = '{0, 0, 0};
  int          phase_starts     [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  initial begin
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 32; t++) drive_ncq[p][t] = -1;
  end

  // ==========================================================================
  // Drives: transmit FIFO
  // ==========================================================================

  function automatic int random_drive(int p);
    return p == 0 ? RANDOM_DRIVE0 : RANDOM_DRIVE1;
  endfunction

  function automatic void fifo_push(int p, logic [63:0] data, logic last, int meta);
    drive_fifo[p].push_back({last, data});
    drive_meta[p].push_back(meta);
  endfunction

  // A whole FIS waits while a Data FIS is still being filled, so FISes never interleave.
  function automatic void push_fis(int p, logic [63:0] beats [4], int count, int meta_first, int meta_last);
    for (int i = 0; i < count; i++) begin
      int meta;
      meta = (i == 0) ? meta_first : ((i == count - 1) ? meta_last : META_NONE);
      if (drive_fis_open[p]) begin
        drive_pending[p].push_back({i == count - 1, beats[i]});
        drive_pending_meta[p].push_back(meta);
      end else begin
        fifo_push(p, beats[i], i == count - 1, meta);
      end
    end
  endfunction

  function automatic void flush_pending(int p);
    if (drive_fis_open[p]) return;
    while (drive_pending[p].size() > 0) begin
      logic [64:0] beat;
      beat = drive_pending[p].pop_front();
      fifo_push(p, beat[63:0], beat[64], drive_pending_meta[p].pop_front());
    end
  endfunction

  function automatic void send_register(int p, logic [7:0] status, logic [7:0] error, logic [15:0] count,
                                        logic [47:0] lba, logic [7:0] device, logic interrupt, int meta_last);
    logic [63:0] beats [4];
    beats[0] = {device, lba[23:0], error, status, 1'b0, interrupt, 6'h00, 8'h34};
    beats[1] = {16'h0000, count, 8'h00, lba[47:24]};
    beats[2] = 64'h0;
    beats[3] = 64'h0;
    push_fis(p, beats, 3, META_NONE, meta_last);
  endfunction

  function automatic void send_sdb(int p, logic [31:0] active, logic [7:0] status, logic [7:0] error,
                                   int meta = META_NONE);
    logic [63:0] beats [4];
    beats[0] = {active, error, 1'b0, status[6:4], 1'b0, status[2:0], 8'h40, 8'ha1};
    beats[1] = 64'h0;
    beats[2] = 64'h0;
    beats[3] = 64'h0;
    push_fis(p, beats, 1, meta, meta);
  endfunction

  function automatic void send_setup(int p, int id, logic device_to_host, logic auto_activate);
    logic [63:0] beats [4];
    logic [31:0] count;
    count = 32'(commands[id].bytes);
    beats[0] = {27'h0, 5'(commands[id].ncq_tag), 16'h0000, auto_activate, 1'b0, device_to_host, 5'h00, 8'h41};
    beats[1] = 64'h0;
    beats[2] = {count, 32'h0};
    beats[3] = 64'h0;
    push_fis(p, beats, 4, META_SETUP + 8 * id, META_NONE);
  endfunction

  function automatic void send_activate(int p);
    logic [63:0] beats [4];
    beats[0] = 64'h39;
    beats[1] = 64'h0;
    beats[2] = 64'h0;
    beats[3] = 64'h0;
    push_fis(p, beats, 1, META_ACTIVATE, META_ACTIVATE);
  endfunction

  function automatic void send_pio_setup(int p, logic device_to_host, logic [7:0] status, logic [7:0] error,
                                         logic [15:0] count, logic [47:0] lba, logic [7:0] device,
                                         logic [7:0] end_status, logic [15:0] transfer);
    logic [63:0] beats [4];
    beats[0] = {device, lba[23:0], error, status, 1'b0, 1'b1, device_to_host, 5'h00, 8'h5f};
    beats[1] = {end_status, 8'h00, count, 8'h00, lba[47:24]};
    beats[2] = {48'h0, transfer};
    beats[3] = 64'h0;
    push_fis(p, beats, 3, META_NONE, META_NONE);
  endfunction

  // Data FIS of a non-queued command, pushed whole
  function automatic void send_data_block(int p, int id, int first, int count);
    fifo_push(p, 64'h46, 1'b0, META_NONE);
    for (int i = 0; i < count; i++)
      fifo_push(p, media_read(p, commands[id].lba, first + i), i == count - 1, META_NONE);
  endfunction

  // Keeps only a FIS already begun, which the link must finish.
  function automatic void truncate_fifo(int p);
    int keep;
    keep = 0;
    if (drive_fifo_sent[p] > 0 || drive_rx_valid[p]) begin
      keep = drive_fifo[p].size();
      for (int i = drive_fifo[p].size() - 1; i >= 0; i--)
        if (drive_fifo[p][i][64]) keep = i + 1;
      if (keep == drive_fifo[p].size() && drive_fis_open[p]) begin
        for (int i = 0; i < drive_fis_left[p]; i++) fifo_push(p, 64'h0, i == drive_fis_left[p] - 1, META_NONE);
        keep = drive_fifo[p].size();
      end
    end
    while (drive_fifo[p].size() > keep) begin
      void'(drive_fifo[p].pop_back());
      void'(drive_meta[p].pop_back());
    end
    drive_fis_open[p] = 1'b0;
    drive_fis_left[p] = 0;
    drive_pending[p].delete();
    drive_pending_meta[p].delete();
  endfunction

  function automatic void clear_queued(int p);
    drive_queue[p].delete();
    drive_plan[p].delete();
    drive_pick[p].delete();
    for (int t = 0; t < 32; t++) drive_ncq[p][t] = -1;
    drive_outstanding[p] = 0;
    drive_occupancy[p] = 0;
    drive_reserved[p] = 0;
    drive_link_state[p] = LINK_IDLE;
    drive_link_id[p] = -1;
    drive_sdb_mask[p] = 0;
    drive_sdb_wait[p] = -1;
  endfunction

  function automatic void drive_reset_state(int p);
    clear_queued(p);
    nonq_state[p] = NONQ_IDLE;
    nonq_id[p] = -1;
    error_state[p] = ERROR_NONE;
    failed_id[p] = -1;
    receive_count[p] = 0;
    log_pending[p] = 1'b0;
    drive_bsy[p] = 1'b0;
    setup_auto[p] = 1'b0;
    activation_pending[p] = 1'b0;
    activation_exempt[p] = 1'b0;
  endfunction

  // ==========================================================================
  // Drives: commands from the bridge
  // ==========================================================================

  function automatic void enter_error(int p, int id);
    error_state[p] = ERROR_WAIT_LOG;
    failed_id[p] = id;
    error_taken_cycle[p] = -1;
    if (id >= 0) begin
      log_tag[p] = commands[id].ncq_tag;
      expect_ata_error(id, inject_error[p], DESC_LOG);
      set_descriptor(id, inject_status[p], inject_error[p], inject_count[p], inject_lba[p], inject_device[p]);
    end
    for (int t = 0; t < 32; t++) begin
      int other;
      other = drive_ncq[p][t];
      if (other >= 0 && other != id) expect_check(other, 4'hb, 8'h47, 8'h00, DESC_ANY);
    end
    drive_queue[p].delete();
    drive_plan[p].delete();
    drive_link_state[p] = LINK_IDLE;
    drive_occupancy[p] = 0;
    drive_reserved[p] = 0;
  endfunction

  function automatic void log_answered(int p);
    error_state[p] = ERROR_NONE;
    clear_queued(p);
  endfunction

  function automatic void start_nonqueued(int p, int id);
    nonq_id[p] = id;
    nonq_state[p] = NONQ_START;
    nonq_block[p] = 0;
    nonq_beats[p] = 0;
    nonq_wait[p] = random_range(random_drive(p), 2, 24);
  endfunction

  function automatic void take_register(int p);
    logic [63:0] b0, b1, b2;
    logic [7:0]  flags, command, device, icc, control;
    logic [15:0] features, count;
    logic [47:0] lba;
    logic [31:0] auxiliary;
    int          id;
    int          tag;
    b0 = receive_beat[p][0];
    b1 = receive_beat[p][1];
    b2 = receive_beat[p][2];
    flags = b0[15:8];
    command = b0[23:16];
    features = {b1[31:24], b0[31:24]};
    lba = {b1[23:0], b0[55:32]};
    device = b0[63:56];
    count = b1[47:32];
    icc = b1[55:48];
    control = b1[63:56];
    auxiliary = b2[31:0];
    if (b2[63:32] != 0) fail($sformatf("port %0d: Register FIS with a non-zero upper half in its last beat", p));
    if (flags[6:0] != 0) fail($sformatf("port %0d: Register FIS flags %h", p, flags));

    // device control
    if (!flags[7]) begin
      if (control[2]) begin
        drive_srst[p] = 1'b1;
        drive_ready[p] = 1'b0;
        drive_frozen[p] = 1'b0;
        drive_reset_state(p);
        truncate_fifo(p);
      end else if (drive_srst[p]) begin
        drive_srst[p] = 1'b0;
        srst_count[p]++;
        if (!drive_absent[p]) drive_signature_wait[p] = random_range(random_drive(p), 4, 40);
      end else begin
        fail($sformatf("port %0d: SRST cleared without having been set", p));
      end
      return;
    end

    // command
    drive_commands[p]++;
    if (!drive_ready[p]) begin
      fail($sformatf("port %0d: command %h before the drive's signature", p, command));
      return;
    end
    if (icc != 0 || auxiliary != 0 || control[2])
      fail($sformatf("port %0d: command %h with ICC %h, AUX %h, control %h", p, command, icc, auxiliary, control));
    if (log_pending[p])
      fail($sformatf("port %0d: command %h before the last beat of the NCQ error log was taken", p, command));

    // log read in NCQ error recovery
    if (error_state[p] == ERROR_WAIT_LOG) begin
      // A queued command FIS begun before the port could see the error is answered with ERR and
      // aborted with the others. One begun later means the port did not stop issuing.
      if ((command == 8'h60 || command == 8'h61) && issue_queue[p].size() > 0 &&
          (error_taken_cycle[p] < 0 || tx_offer_cycle[p] <= error_taken_cycle[p] + RACE_CYCLES)) begin
        id = issue_queue[p].pop_front();
        commands[id].received = 1'b1;
        if (command != commands[id].ata_command)
          fail($sformatf("port %0d: command %h for stream %h, expected %h (issue order)", p, command,
                         commands[id].tag, commands[id].ata_command));
        if (trace) $display("trace %0d: port %0d stream %h meets the error", cycle, p, commands[id].tag);
        race_count[p]++;
        expect_check(id, 4'hb, 8'h47, 8'h00, DESC_ANY);
        drive_bsy[p] = 1'b1;
        send_register(p, 8'h41, 8'h04, 16'h0, 48'h0, 8'h40, 1'b1, META_BSY_CLEAR);
        return;
      end
      if (command != (log_ext[p] ? 8'h2f : 8'h47)) begin
        fail($sformatf("port %0d: command %h during NCQ error recovery", p, command));
        return;
      end
      if (lba != 48'h10 || count != 16'h0001)
        fail($sformatf("port %0d: log read of LBA %h count %h, expected page 10h", p, lba, count));
      log_reads[p]++;
      drive_bsy[p] = 1'b1;
      error_state[p] = ERROR_LOG_READ;
      nonq_state[p] = NONQ_LOG;
      nonq_log_pio[p] = log_ext[p];
      nonq_id[p] = -1;
      return;
    end
    if (error_state[p] != ERROR_NONE || nonq_state[p] != NONQ_IDLE) begin
      fail($sformatf("port %0d: command %h while the drive is busy with a non-queued command", p, command));
      return;
    end
    if (issue_queue[p].size() == 0) begin
      fail($sformatf("port %0d: unexpected command %h LBA %h", p, command, lba));
      return;
    end
    id = issue_queue[p].pop_front();
    commands[id].received = 1'b1;
    if (command != commands[id].ata_command)
      fail($sformatf("port %0d: command %h for stream %h, expected %h (issue order)", p, command, commands[id].tag,
                     commands[id].ata_command));

    // queued command
    if (commands[id].kind == KIND_READ || commands[id].kind == KIND_WRITE) begin
      tag = int'(count[7:3]);
      if (features != commands[id].ata_features || lba != commands[id].ata_lba ||
          device != commands[id].ata_device || count[2:0] != 0 || count[15:8] != 0)
        fail($sformatf("port %0d: FPDMA FIS of stream %h: features %h LBA %h device %h count %h, expected %h %h %h",
                       p, commands[id].tag, features, lba, device, count, commands[id].ata_features,
                       commands[id].ata_lba, commands[id].ata_device));
      if (drive_ncq[p][tag] >= 0) fail($sformatf("port %0d: NCQ tag %0d issued while in use", p, tag));
      if (drive_outstanding[p] >= queue_depth[p])
        fail($sformatf("port %0d: more than %0d queued commands outstanding", p, queue_depth[p]));
      drive_ncq[p][tag] = id;
      commands[id].ncq_tag = tag;
      drive_outstanding[p]++;
      drive_bsy[p] = 1'b1;
      if (inject_register[p]) begin
        inject_register[p] = 1'b0;
        send_register(p, inject_status[p], inject_error[p], 16'h0, 48'h0, 8'h40, 1'b1, META_ERROR);
        enter_error(p, id);
        return;
      end
      send_register(p, 8'h40, 8'h00, 16'h0, 48'h0, 8'h40, 1'b0, META_BSY_CLEAR);
      drive_queue[p].push_back(id);
      return;
    end

    // non-queued command
    if (features != commands[id].ata_features || count != commands[id].ata_count ||
        (commands[id].ata_lba_checked && (lba != commands[id].ata_lba || device != commands[id].ata_device)))
      fail($sformatf("port %0d: taskfile of stream %h: features %h count %h LBA %h device %h, expected %h %h %h %h",
                     p, commands[id].tag, features, count, lba, device, commands[id].ata_features,
                     commands[id].ata_count, commands[id].ata_lba, commands[id].ata_device));
    if (drive_outstanding[p] != 0)
      fail($sformatf("port %0d: non-queued command %h while %0d queued commands are outstanding", p, command,
                     drive_outstanding[p]));
    start_nonqueued(p, id);
  endfunction

  // expected bytes of a data-out payload beat
  function automatic logic [63:0] out_word(int id, int index);
    if (commands[id].kind == KIND_TRIM) begin
      if (index < commands[id].trim_entries) return trim_store[id * 131072 + index];
      return 64'h0;
    end
    return host_word(commands[id].serial, index);
  endfunction

  function automatic void take_payload(int p, int id, int index, logic [63:0] data);
    logic [63:0] expected;
    expected = out_word(id, index);
    if (data !== expected) begin
      data_errors++;
      if (data_errors <= 4)
        fail($sformatf("port %0d: data-out of stream %h word %0d is %h, expected %h", p, commands[id].tag, index,
                       data, expected));
    end
    if (commands[id].kind != KIND_TRIM) media_write(p, commands[id].lba, index, data);
  endfunction

  function automatic void receive_beat_of(int p, logic [63:0] data, logic last);
    int id;
    if (receive_count[p] == 0) begin
      receive_data[p] = 1'b0;
      receive_sink[p] = SINK_DROP;
      if (activation_pending[p] && data[7:0] != 8'h46) begin
        if (!activation_exempt[p] || tx_offer_cycle[p] > activation_cycle[p] + HANDOVER_CYCLES)
          fail($sformatf("port %0d: FIS %h offered %0d cycles after a write activation was taken, before its Data FIS",
                         p, data[7:0], tx_offer_cycle[p] - activation_cycle[p]));
        activation_exempt[p] = 1'b0;
      end
      case (data[7:0])
        8'h27: begin
          receive_beat[p][0] = data;
          if (last) fail($sformatf("port %0d: Register FIS of one beat", p));
        end
        8'h46: begin
          activation_pending[p] = 1'b0;
          activation_exempt[p] = 1'b0;
          receive_data[p] = 1'b1;
          if (data[63:8] != 0) fail($sformatf("port %0d: Data FIS header %h", p, data));
          if (last) fail($sformatf("port %0d: Data FIS without payload", p));
          if (drive_link_state[p] == LINK_WRITE_WAIT) begin
            if (trace)
              $display("trace %0d: port %0d Data FIS of stream %h begins", cycle, p, commands[drive_link_id[p]].tag);
            receive_sink[p] = SINK_NCQ;
            drive_chunk_got[p] = 0;
          end else if (nonq_state[p] == NONQ_WAIT_DATA) begin
            receive_sink[p] = SINK_NONQ;
            drive_chunk_got[p] = 0;
          end else begin
            fail($sformatf("port %0d: Data FIS without a DMA Activate or PIO Setup", p));
          end
        end
        default: fail($sformatf("port %0d: unexpected FIS type %h from the bridge", p, data[7:0]));
      endcase
      receive_count[p] = last ? 0 : 1;
      return;
    end

    // Register FIS
    if (!receive_data[p]) begin
      if (receive_count[p] < 3) receive_beat[p][receive_count[p]] = data;
      receive_count[p]++;
      if (last) begin
        if (receive_count[p] != 3) fail($sformatf("port %0d: Register FIS of %0d beats", p, receive_count[p]));
        else take_register(p);
        receive_count[p] = 0;
      end
      return;
    end

    // Data FIS payload
    receive_count[p]++;
    drive_chunk_got[p]++;
    if (drive_chunk_got[p] > drive_chunk[p] && receive_sink[p] != SINK_DROP) begin
      fail($sformatf("port %0d: Data FIS longer than the %0d beats asked for", p, drive_chunk[p]));
      receive_sink[p] = SINK_DROP;
    end
    if (receive_sink[p] == SINK_NCQ) begin
      id = drive_link_id[p];
      if (id == cut_id && commands[id].link_beats == 0) cut_east_cycle = cycle;
      take_payload(p, id, commands[id].link_beats, data);
      commands[id].link_beats++;
      drive_occupancy[p]++;
      if (drive_reserved[p] > 0) drive_reserved[p]--;
      write_received_bytes[p] += 8;
    end else if (receive_sink[p] == SINK_NONQ) begin
      id = nonq_id[p];
      take_payload(p, id, nonq_beats[p], data);
      nonq_beats[p]++;
    end
    if (last) begin
      if (receive_sink[p] == SINK_NCQ) begin
        if (!write_reserved_all[p]) drive_reserved[p] -= drive_chunk[p] - drive_chunk_got[p];
        if (drive_reserved[p] < 0) drive_reserved[p] = 0;
        drive_link_state[p] = LINK_WRITE_NEXT;
      end else if (receive_sink[p] == SINK_NONQ) begin
        if (commands[nonq_id[p]].protocol == PROTOCOL_PIO_OUT && drive_chunk_got[p] != 64)
          fail($sformatf("port %0d: PIO data-out Data FIS of %0d beats, the PIO Setup asked for 64", p,
                         drive_chunk_got[p]));
        if (commands[nonq_id[p]].protocol == PROTOCOL_PIO_OUT) nonq_block[p]++;
        nonq_state[p] = NONQ_START;
        nonq_wait[p] = random_range(random_drive(p), 0, 8);
      end
      receive_count[p] = 0;
    end
  endfunction

  // ==========================================================================
  // Drives: media, link and completions
  // ==========================================================================

  function automatic int total_beats(int id);
    return commands[id].bytes / 8;
  endfunction

  function automatic int free_space(int p);
    return BUFFER_BEATS - drive_occupancy[p] - drive_reserved[p];
  endfunction

  function automatic int media_current(int p);
    foreach (drive_plan[p][i]) begin
      int id;
      id = drive_plan[p][i];
      if (commands[id].media_beats < total_beats(id)) return id;
    end
    return -1;
  endfunction

  function automatic void complete(int p, int id);
    drive_sdb_mask[p][commands[id].ncq_tag] = 1'b1;
    if (drive_sdb_wait[p] < 0) drive_sdb_wait[p] = random_range(random_drive(p), 0, drive_sdb_delay[p]);
  endfunction

  // A phase is measured from the start of its third command to the start of its last, so the
  // turnaround between phases and the cold start stay outside the window.
  function automatic void media_started(int p, int id);
    int phase;
    phase = commands[id].phase;
    if (phase < 0) return;
    phase_starts[p][phase]++;
    if (phase_starts[p][phase] == 3 && phase_starts[p][phase] <= phase_last[phase]) window_request[p] = 1'b1;
    if (phase_starts[p][phase] == phase_last[phase] + 1) begin
      window_open[p] = 1'b0;
      window_request[p] = 1'b0;
    end
  endfunction

  function automatic void media_step(int p);
    int   id;
    logic used;
    if (cycle % 28 == 0) begin
      if (window_open[p]) begin
        window_beats[p] += period_beats[p];
        window_idle[p] += period_idle[p];
        window_full[p] += period_full[p];
        window_dry[p] += period_dry[p];
        window_periods[p]++;
      end
      if (window_request[p]) begin
        window_open[p] = 1'b1;
        window_request[p] = 1'b0;
      end
      period_beats[p] = 0;
      period_idle[p] = 0;
      period_full[p] = 0;
      period_dry[p] = 0;
    end
    media_credit[p] += media_rate[p];
    if (media_credit[p] < 28) return;
    media_credit[p] -= 28;
    used = 1'b0;
    // an idle media counts against the bridge only while its commands wait to be issued
    id = media_current(p);
    if (id < 0) begin
      if (issue_queue[p].size() > 0) period_idle[p]++;
      return;
    end
    if (commands[id].dir == DIR_IN) begin
      if (drive_occupancy[p] + drive_reserved[p] < BUFFER_BEATS) begin
        commands[id].media_beats++;
        drive_occupancy[p]++;
        used = 1'b1;
      end
    end else if (commands[id].link_beats > commands[id].media_beats) begin
      commands[id].media_beats++;
      drive_occupancy[p]--;
      used = 1'b1;
      if (commands[id].media_beats == total_beats(id)) complete(p, id);
    end
    if (used) begin
      period_beats[p]++;
      if (commands[id].media_beats == 1) media_started(p, id);
    end else if (commands[id].dir == DIR_IN) begin
      period_full[p]++;
    end else begin
      period_dry[p]++;
      if (trace && window_open[p])
        $display("trace %0d: port %0d media waits for write data of stream %h (phase %0d) at beat %0d, link state %0d",
                 cycle, p, commands[id].tag, commands[id].phase, commands[id].media_beats, drive_link_state[p]);
    end
  endfunction

  function automatic void plan_step(int p);
    int incomplete;
    // retire finished entries
    for (int i = drive_plan[p].size() - 1; i >= 0; i--) begin
      int id;
      id = drive_plan[p][i];
      if (commands[id].media_beats >= total_beats(id) && commands[id].link_beats >= total_beats(id))
        drive_plan[p].delete(i);
    end
    // in order, a command is planned only once the one before has begun on the link
    incomplete = 0;
    foreach (drive_plan[p][i])
      if (commands[drive_plan[p][i]].media_beats < total_beats(drive_plan[p][i]) ||
          (drive_in_order[p] && !commands[drive_plan[p][i]].link_started)) incomplete++;
    while (incomplete < drive_lookahead[p] && drive_queue[p].size() > 0 && drive_allow[p] != 0) begin
      int index;
      int id;
      index = -1;
      if (drive_pick[p].size() > 0) begin
        foreach (drive_queue[p][i])
          if (drive_queue[p][i] == drive_pick[p][0]) index = i;
        if (index < 0) break;
        void'(drive_pick[p].pop_front());
      end else begin
        int window;
        window = drive_queue[p].size() < drive_reorder[p] ? drive_queue[p].size() : drive_reorder[p];
        index = int'(random_next(random_drive(p)) % window);
        if (commands[drive_queue[p][index]].phase != commands[drive_queue[p][0]].phase) index = 0;
      end
      id = drive_queue[p][index];
      drive_queue[p].delete(index);
      drive_plan[p].push_back(id);
      if (drive_allow[p] > 0) drive_allow[p]--;
      incomplete++;
    end
  endfunction

  function automatic int eligible_read(int p);
    foreach (drive_plan[p][i]) begin
      int id;
      id = drive_plan[p][i];
      if (commands[id].dir == DIR_IN && !commands[id].link_started && commands[id].media_beats > 0 &&
          (commands[id].media_beats == total_beats(id) || commands[id].media_beats >= READ_THRESHOLD ||
           free_space(p) < FIS_BEATS / 2))
        return id;
    end
    return -1;
  endfunction

  // A write may be fetched while it is the media's current or next command. Behind a read it
  // must fit whole, or the read and the write could fill the buffer and wait on each other.
  function automatic int eligible_write(int p);
    int seen;
    int current;
    seen = 0;
    current = media_current(p);
    write_reserved_all[p] = 1'b0;
    foreach (drive_plan[p][i]) begin
      int id;
      id = drive_plan[p][i];
      if (commands[id].media_beats < total_beats(id) && seen < 2) begin
        seen++;
        if (commands[id].dir == DIR_OUT && !commands[id].link_started) begin
          int chunk;
          chunk = total_beats(id) < FIS_BEATS ? total_beats(id) : FIS_BEATS;
          if (id != current && current >= 0 && commands[current].dir == DIR_IN) begin
            write_reserved_all[p] = 1'b1;
            chunk = total_beats(id) + total_beats(current) - commands[current].media_beats;
          end
          if (free_space(p) >= chunk) return id;
          return -1;
        end
      end
    end
    return -1;
  endfunction

  function automatic int fis_size(int p, int remaining);
    int size;
    size = remaining < FIS_BEATS ? remaining : FIS_BEATS;
    if (drive_split[p] && size > 64) size = 64 * random_range(random_drive(p), 1, size / 64);
    return size;
  endfunction

  function automatic void link_step(int p);
    int id;
    // Write data is fetched first, so it is in the buffer when the media reaches it.
    if (drive_link_state[p] == LINK_IDLE) begin
      id = eligible_write(p);
      if (id >= 0) begin
        logic auto_activate;
        commands[id].link_started = 1'b1;
        auto_activate = chance(random_drive(p), drive_auto_percent[p]);
        send_setup(p, id, 1'b0, auto_activate);
        if (!auto_activate) send_activate(p);
        drive_chunk[p] = total_beats(id) < FIS_BEATS ? total_beats(id) : FIS_BEATS;
        drive_reserved[p] += write_reserved_all[p] ? total_beats(id) : drive_chunk[p];
        drive_link_state[p] = LINK_WRITE_WAIT;
        drive_link_id[p] = id;
      end else begin
        id = eligible_read(p);
        if (id >= 0) begin
          commands[id].link_started = 1'b1;
          send_setup(p, id, 1'b1, 1'b0);
          drive_link_state[p] = LINK_READ;
          drive_link_id[p] = id;
        end
      end
    end

    // read data, as the media delivers it
    if (drive_link_state[p] == LINK_READ) begin
      id = drive_link_id[p];
      if (!drive_fis_open[p]) begin
        if (commands[id].link_queued >= total_beats(id)) begin
          drive_link_state[p] = LINK_IDLE;
        end else if (commands[id].media_beats > commands[id].link_queued) begin
          flush_pending(p);
          fifo_push(p, 64'h46, 1'b0, META_NONE);
          drive_fis_open[p] = 1'b1;
          drive_fis_left[p] = fis_size(p, total_beats(id) - commands[id].link_queued);
        end
      end else if (commands[id].media_beats > commands[id].link_queued) begin
        drive_fis_left[p]--;
        fifo_push(p, media_read(p, commands[id].lba, commands[id].link_queued), drive_fis_left[p] == 0,
                  META_READ + 8 * id);
        commands[id].link_queued++;
        if (drive_fis_left[p] == 0) begin
          drive_fis_open[p] = 1'b0;
          flush_pending(p);
        end
      end
    end

    // next DMA Activate of a write
    if (drive_link_state[p] == LINK_WRITE_NEXT) begin
      id = drive_link_id[p];
      if (commands[id].link_beats >= total_beats(id)) begin
        drive_link_state[p] = LINK_IDLE;
      end else begin
        int chunk;
        chunk = total_beats(id) - commands[id].link_beats;
        if (chunk > FIS_BEATS) chunk = FIS_BEATS;
        if (write_reserved_all[p]) begin
          send_activate(p);
          drive_chunk[p] = chunk;
          drive_link_state[p] = LINK_WRITE_WAIT;
        end else if (free_space(p) >= chunk) begin
          send_activate(p);
          drive_chunk[p] = chunk;
          drive_reserved[p] += chunk;
          drive_link_state[p] = LINK_WRITE_WAIT;
        end
      end
    end
  endfunction

  // log page 10h for the failed command
  function automatic void send_log(int p);
    logic [7:0] page [512];
    logic [7:0] sum;
    for (int i = 0; i < 512; i++) page[i] = 8'h00;
    page[0] = {inject_nq[p], 2'b00, 5'(log_tag[p])};
    page[2] = inject_status[p];
    page[3] = inject_error[p];
    page[4] = inject_lba[p][7:0];
    page[5] = inject_lba[p][15:8];
    page[6] = inject_lba[p][23:16];
    page[7] = inject_device[p];
    page[8] = inject_lba[p][31:24];
    page[9] = inject_lba[p][39:32];
    page[10] = inject_lba[p][47:40];
    page[12] = inject_count[p][7:0];
    page[13] = inject_count[p][15:8];
    sum = 8'h00;
    for (int i = 0; i < 511; i++) sum = sum + page[i];
    page[511] = 8'h00 - sum;
    if (nonq_log_pio[p]) send_pio_setup(p, 1'b1, 8'h58, 8'h00, 16'h1, 48'h10, 8'h00, 8'h50, 16'd512);
    fifo_push(p, 64'h46, 1'b0, META_NONE);
    for (int b = 0; b < 64; b++) begin
      logic [63:0] beat;
      for (int i = 0; i < 8; i++) beat[8 * i +: 8] = page[8 * b + i];
      fifo_push(p, beat, b == 63, (b == 63) ? META_LOG_END : META_NONE);
    end
    log_pending[p] = 1'b1;
    log_end_clears[p] = nonq_log_pio[p];
    if (!nonq_log_pio[p]) send_register(p, 8'h50, 8'h00, 16'h0, 48'h0, 8'h40, 1'b1, META_BSY_CLEAR);
  endfunction

  function automatic void finish_nonqueued(int p);
    int id;
    id = nonq_id[p];
    send_register(p, commands[id].reply_status, commands[id].reply_error, commands[id].reply_count,
                  commands[id].reply_lba, commands[id].reply_device, 1'b1, META_NONE);
    nonq_state[p] = NONQ_IDLE;
    nonq_id[p] = -1;
  endfunction

  function automatic void nonqueued_step(int p);
    int id;
    int chunk;
    if (nonq_state[p] == NONQ_LOG) begin
      if (!log_hold[p] && !drive_fis_open[p]) begin
        send_log(p);
        nonq_state[p] = NONQ_IDLE;
        log_answered(p);
      end
      return;
    end
    if (nonq_state[p] != NONQ_START) return;
    if (nonq_wait[p] > 0) begin
      nonq_wait[p]--;
      return;
    end
    id = nonq_id[p];
    if (commands[id].reply_no_data) begin
      finish_nonqueued(p);
      return;
    end
    case (commands[id].protocol)
      PROTOCOL_PIO_IN: begin
        logic last_block;
        last_block = nonq_block[p] == commands[id].blocks - 1;
        send_pio_setup(p, 1'b1, 8'h58, commands[id].reply_error, commands[id].reply_count, commands[id].reply_lba,
                       commands[id].reply_device, last_block ? commands[id].reply_status : 8'h58, 16'd512);
        send_data_block(p, id, 64 * nonq_block[p], 64);
        nonq_block[p]++;
        nonq_wait[p] = random_range(random_drive(p), 0, 8);
        if (last_block) begin
          nonq_state[p] = NONQ_IDLE;
          nonq_id[p] = -1;
        end
      end
      PROTOCOL_PIO_OUT: begin
        if (nonq_block[p] == commands[id].blocks) begin
          finish_nonqueued(p);
        end else begin
          send_pio_setup(p, 1'b0, 8'h58, 8'h00, 16'h0, 48'h0, 8'h40, 8'h50, 16'd512);
          drive_chunk[p] = 64;
          nonq_state[p] = NONQ_WAIT_DATA;
        end
      end
      PROTOCOL_DMA_IN: begin
        while (nonq_beats[p] < total_beats(id)) begin
          chunk = fis_size(p, total_beats(id) - nonq_beats[p]);
          send_data_block(p, id, nonq_beats[p], chunk);
          nonq_beats[p] += chunk;
        end
        finish_nonqueued(p);
      end
      PROTOCOL_DMA_OUT: begin
        if (nonq_beats[p] >= total_beats(id) && commands[id].kind != KIND_TRIM) begin
          finish_nonqueued(p);
        end else if (commands[id].kind == KIND_TRIM && nonq_beats[p] >= 64 * commands[id].blocks) begin
          finish_nonqueued(p);
        end else begin
          chunk = (commands[id].kind == KIND_TRIM ? 64 * commands[id].blocks : total_beats(id)) - nonq_beats[p];
          if (chunk > FIS_BEATS) chunk = FIS_BEATS;
          send_activate(p);
          drive_chunk[p] = chunk;
          nonq_state[p] = NONQ_WAIT_DATA;
        end
      end
      default: finish_nonqueued(p);
    endcase
  endfunction

  function automatic void completion_step(int p);
    if (drive_sdb_mask[p] == 0 || drive_fis_open[p] || drive_sdb_hold[p]) return;
    if (drive_sdb_wait[p] > 0) begin
      drive_sdb_wait[p]--;
      return;
    end
    send_sdb(p, drive_sdb_mask[p], 8'h40, 8'h00);
    for (int t = 0; t < 32; t++) begin
      if (drive_sdb_mask[p][t]) begin
        drive_ncq[p][t] = -1;
        drive_outstanding[p]--;
      end
    end
    drive_sdb_mask[p] = 0;
    drive_sdb_wait[p] = -1;
  endfunction

  function automatic void error_step(int p);
    int id;
    if (inject_free_tag[p] && error_state[p] == ERROR_NONE && drive_outstanding[p] > 0 &&
        drive_link_state[p] == LINK_IDLE && !drive_fis_open[p]) begin
      inject_free_tag[p] = 1'b0;
      log_tag[p] = 31;
      for (int t = 30; t >= 0; t--)
        if (drive_ncq[p][t] < 0) log_tag[p] = t;
      if (inject_log_tag[p] >= 0) log_tag[p] = inject_log_tag[p];
      send_sdb(p, 32'h0, inject_status[p], inject_error[p], META_ERROR);
      enter_error(p, -1);
      return;
    end
    id = inject_sdb_id[p];
    if (id < 0 || error_state[p] != ERROR_NONE || cycle < inject_sdb_cycle[p]) return;
    if (!commands[id].received || drive_link_state[p] != LINK_IDLE || drive_fis_open[p]) return;
    inject_sdb_id[p] = -1;
    send_sdb(p, drive_sdb_mask[p], inject_status[p], inject_error[p], META_ERROR);
    for (int t = 0; t < 32; t++) begin
      if (drive_sdb_mask[p][t]) begin
        drive_ncq[p][t] = -1;
        drive_outstanding[p]--;
      end
    end
    drive_sdb_mask[p] = 0;
    drive_sdb_wait[p] = -1;
    enter_error(p, id);
  endfunction

  // Stops at the core reset: the FIS on the wire is finished, nothing else goes out until SRST.
  function automatic void freeze(int p);
    drive_frozen[p] = 1'b1;
    drive_ready[p] = 1'b0;
    drive_signature_wait[p] = -1;
    truncate_fifo(p);
    drive_reset_state(p);
  endfunction

  function automatic void beat_taken(int p);
    logic [64:0] beat;
    int meta;
    int id;
    beat = drive_fifo[p].pop_front();
    meta = drive_meta[p].pop_front();
    id = meta / 8;
    case (meta % 8)
      META_READ: begin
        commands[id].link_beats++;
        drive_occupancy[p]--;
        if (commands[id].link_beats == total_beats(id)) complete(p, id);
      end
      META_SETUP: begin
        commands[id].setup_seen = 1'b1;
        setup_auto[p] = beat[15] && !beat[13];
        if (trace) $display("trace %0d: port %0d DMA Setup of stream %h taken", cycle, p, commands[id].tag);
      end
      META_ACTIVATE: activate_cycle[p] = cycle;
      META_SIGNATURE: signature_seen[p] = 1'b1;
      META_LOG_END: begin
        log_pending[p] = 1'b0;
        if (log_end_clears[p]) drive_bsy[p] = 1'b0;
      end
      META_BSY_CLEAR: drive_bsy[p] = 1'b0;
      META_ERROR: begin
        drive_bsy[p] = 1'b0;
        error_taken_cycle[p] = cycle;
      end
      default: ;
    endcase

    // A write's activation is taken with the last beat of a DMA Activate or of an auto-activating DMA
    // Setup. One FIS that the port had already handed over may still go before the Data FIS.
    if (beat[64] && (meta % 8 == META_ACTIVATE || setup_auto[p])) begin
      activation_pending[p] = 1'b1;
      activation_exempt[p] = 1'b1;
      activation_cycle[p] = cycle;
      activation_count[p]++;
    end
    if (beat[64]) setup_auto[p] = 1'b0;
    drive_fifo_sent[p] = beat[64] ? 0 : drive_fifo_sent[p] + 1;
  endfunction

  always @(posedge clk) begin : drives
    for (int p = 0; p < 2; p++) begin
      logic presenting;

      // command FIS offered while the drive is BSY, sampled before this edge's handshakes
      if (port_tx_valid[p] && !port_tx_abort[p] && receive_count[p] == 0) begin
        if (tx_offer_cycle[p] < 0) tx_offer_cycle[p] = cycle;
        if (port_tx_data[p][7:0] == 8'h27 && port_tx_data[p][15] && drive_bsy[p] && !bsy_offer_failed[p]) begin
          fail($sformatf("port %0d: command FIS %h offered while the drive is BSY", p, port_tx_data[p][23:16]));
          bsy_offer_failed[p] = 1'b1;
        end
      end
      if (port_tx_valid[p] && drive_tx_ready[p] && receive_count[p] == 0) bsy_offer_failed[p] = 1'b0;

      // beat to the bridge
      presenting = drive_rx_valid[p];
      if (drive_rx_valid[p] && port_rx_ready[p]) begin
        beat_taken(p);
        presenting = 1'b0;
      end

      // beat from the bridge
      if (port_tx_abort[p]) begin
        receive_count[p] = 0;
        if (!drive_frozen[p]) freeze(p);
      end else if (port_tx_valid[p] && drive_tx_ready[p]) begin
        receive_beat_of(p, port_tx_data[p], port_tx_last[p]);
      end
      if (port_tx_abort[p] || (port_tx_valid[p] && drive_tx_ready[p] && port_tx_last[p])) tx_offer_cycle[p] = -1;

      // signature after SRST
      if (drive_signature_wait[p] > 0) begin
        drive_signature_wait[p]--;
        if (drive_signature_wait[p] == 0) begin
          drive_signature_wait[p] = -1;
          send_register(p, 8'h50, 8'h01, 16'h0001, 48'h1, 8'h00, 1'b0, META_SIGNATURE);
          drive_ready[p] = 1'b1;
        end
      end

      // media, link and completions
      media_step(p);
      if (drive_ready[p] && !drive_frozen[p]) begin
        error_step(p);
        if (error_state[p] == ERROR_NONE) begin
          plan_step(p);
          link_step(p);
        end
        nonqueued_step(p);
        completion_step(p);
        flush_pending(p);
      end

      // present the head beat, holding back the log page's last beat when asked
      if (!presenting) begin
        if (drive_meta[p].size() > 0 && drive_meta[p][0] % 8 == META_LOG_END && log_tail_delay[p] > 0) begin
          log_tail_delay[p]--;
          drive_rx_valid[p] <= 1'b0;
        end else if (drive_fifo[p].size() > 0 && !chance(random_drive(p), drive_rx_gap[p])) begin
          drive_rx_valid[p] <= 1'b1;
          drive_rx_data[p] <= drive_fifo[p][0][63:0];
          drive_rx_last[p] <= drive_fifo[p][0][64];
        end else begin
          drive_rx_valid[p] <= 1'b0;
        end
      end
      drive_tx_ready[p] <= !chance(random_drive(p), drive_tx_stall[p]);
    end
  end

  // ==========================================================================
  // Microcontroller
  // ==========================================================================

  logic [32:0] mcu_out [$];
  logic [31:0] mcu_packet [$];
  int          mcu_gap_percent   = 0;
  int          mcu_stall_percent = 0;
  logic        mcu_tx_hold       = 1'b0;
  logic        mcu_answer_hold   = 1'b0;
  int          mcu_tx_stop_words = 0;
  logic        mcu_rx_pause      = 1'b0;
  int          mcu_answer_id  [$];
  int          mcu_answer_due [$];
  int          mcu_read_address [$];
  logic [31:0] mcu_read_value   [$];
  logic [31:0] mcu_read_mask    [$];
  logic [31:0] register_last     = '0;
  int          mcu_words_taken   = 0;
  int          mcu_out_partial   = 0;

  function automatic void mcu_send(logic [31:0] words [$]);
    foreach (words[i]) mcu_out.push_back({i == words.size() - 1, words[i]});
  endfunction

  function automatic void mcu_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] words [$];
    words.push_back({8'h01, 16'h0000, address});
    words.push_back(value);
    mcu_send(words);
  endfunction

  // bits outside the mask are not checked
  function automatic void mcu_read_masked(logic [7:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] words [$];
    words.push_back({8'h02, 16'h0000, address});
    mcu_send(words);
    mcu_read_address.push_back(int'(address));
    mcu_read_value.push_back(value);
    mcu_read_mask.push_back(mask);
  endfunction

  function automatic void mcu_read(logic [7:0] address, logic [31:0] value);
    mcu_read_masked(address, value, 32'hffff_ffff);
  endfunction

  function automatic void mcu_answer(int id);
    logic [31:0] words [$];
    words.push_back({8'h03, 8'h00, commands[id].tag});
    words.push_back({commands[id].mcu_ascq, commands[id].mcu_asc, 4'h0, commands[id].mcu_key, commands[id].mcu_status});
    words.push_back(32'(commands[id].mcu_bytes));
    for (int i = 0; i < commands[id].mcu_bytes / 4; i++) words.push_back(mcu_word(commands[id].serial, i));
    mcu_send(words);
  endfunction

  function automatic void mcu_take_packet();
    logic [7:0] kind;
    kind = mcu_packet[0][31:24];
    case (kind)
      8'h82: begin
        if (mcu_packet.size() != 2) fail($sformatf("channel: read data packet of %0d words", mcu_packet.size()));
        if (mcu_read_address.size() == 0) begin
          fail($sformatf("channel: unexpected read data for address %h", mcu_packet[0][7:0]));
        end else begin
          int          address;
          logic [31:0] value, mask;
          address = mcu_read_address.pop_front();
          value = mcu_read_value.pop_front();
          mask = mcu_read_mask.pop_front();
          if (mcu_packet.size() >= 2) register_last = mcu_packet[1];
          if (mcu_packet[0][7:0] != 8'(address))
            fail($sformatf("channel: read data for address %h, expected %h", mcu_packet[0][7:0], address));
          else if (mcu_packet.size() >= 2 && ((mcu_packet[1] ^ value) & mask) != 0)
            fail($sformatf("channel: register %h reads %h, expected %h", address, mcu_packet[1], value));
        end
      end
      8'h10: begin
        int          id;
        logic [15:0] tag;
        tag = mcu_packet[0][15:0];
        id = -1;
        foreach (awaiting_list[i]) begin
          int candidate;
          candidate = awaiting_list[i];
          if (commands[candidate].tag == tag && commands[candidate].to_mcu && !commands[candidate].mcu_seen) id = candidate;
        end
        if (id < 0) begin
          fail($sformatf("channel: unexpected forwarded command for tag %h", tag));
        end else if (mcu_packet.size() != 5) begin
          fail($sformatf("channel: forwarded command of %0d words", mcu_packet.size()));
        end else begin
          commands[id].mcu_seen = 1'b1;
          if (mcu_packet[0][23:16] != 8'(commands[id].lun))
            fail($sformatf("channel: forwarded tag %h with LUN %h, expected %h", tag, mcu_packet[0][23:16],
                           commands[id].lun));
          if ({mcu_packet[4], mcu_packet[3], mcu_packet[2], mcu_packet[1]} != command_cdb[id])
            fail($sformatf("channel: forwarded CDB of tag %h is %h", tag,
                           {mcu_packet[4], mcu_packet[3], mcu_packet[2], mcu_packet[1]}));
          mcu_answer_id.push_back(id);
          mcu_answer_due.push_back(mcu_cycle + random_range(RANDOM_MCU, 2, 30));
        end
      end
      default: fail($sformatf("channel: packet of type %h", kind));
    endcase
  endfunction

  always @(posedge mcu_clk) begin : microcontroller
    logic presenting;
    if (!mcu_rst_n) begin
      mcu_rx_valid <= 1'b0;
      mcu_tx_ready <= 1'b0;
      mcu_packet.delete();
      mcu_out_partial = 0;
    end else begin
      presenting = mcu_rx_valid;
      if (mcu_rx_valid && mcu_rx_ready) begin
        logic [32:0] word;
        word = mcu_out.pop_front();
        mcu_words_taken++;
        mcu_out_partial = word[32] ? 0 : mcu_out_partial + 1;
        presenting = 1'b0;
      end
      if (mcu_tx_abort) begin
        // the next word after an abort must be a packet header
        if (mcu_out_partial > 0) begin
          while (mcu_out.size() > 0) begin
            logic [32:0] word;
            word = mcu_out.pop_front();
            if (word[32]) break;
          end
          mcu_out_partial = 0;
          presenting = 1'b0;
        end
        mcu_packet.delete();
      end else if (mcu_tx_valid && mcu_tx_ready) begin
        mcu_packet.push_back(mcu_tx_data);
        if (mcu_tx_stop_words > 0 && mcu_packet.size() == mcu_tx_stop_words && !mcu_tx_last) mcu_tx_hold = 1'b1;
        if (mcu_tx_last) begin
          mcu_take_packet();
          mcu_packet.delete();
        end
      end
      if (!mcu_answer_hold) begin
        int index;
        index = -1;
        foreach (mcu_answer_id[i])
          if (index < 0 && !commands[mcu_answer_id[i]].hold_answer && mcu_answer_due[i] <= mcu_cycle) index = i;
        if (index >= 0) begin
          mcu_answer(mcu_answer_id[index]);
          mcu_answer_id.delete(index);
          mcu_answer_due.delete(index);
        end
      end
      if (!presenting) begin
        if (mcu_out.size() > 0 && !(mcu_rx_pause && mcu_out_partial > 0) && !chance(RANDOM_MCU, mcu_gap_percent)) begin
          mcu_rx_valid <= 1'b1;
          mcu_rx_data <= mcu_out[0][31:0];
          mcu_rx_last <= mcu_out[0][32];
        end else begin
          mcu_rx_valid <= 1'b0;
        end
      end
      mcu_tx_ready <= !mcu_tx_hold && !chance(RANDOM_MCU, mcu_stall_percent);
    end
  end

  // ==========================================================================
  // Reset behaviour at the ports
  // ==========================================================================

  int   core_reset_edges   = 0;
  int   core_release_cycle = 0;
  int   mcu_reset_edges    = 0;
  int   mcu_release_cycle  = 0;
  int   core_reset_mcu_edges = 0;
  int   cmd_ready_cycle    = -1;

  always @(posedge clk) begin : core_reset_check
    logic [15:0] outputs;
    outputs = {usb_cmd_ready, usb_dout_ready, usb_din_valid, usb_sts_valid, usb_erdy_valid,
               port_tx_valid, port_rx_ready, 7'h00};
    if (!rst_n) begin
      core_reset_edges++;
      signature_seen[0] = 1'b0;
      signature_seen[1] = 1'b0;
      cmd_ready_cycle = -1;
      if (core_reset_edges >= 4) begin
        if (outputs != 0) fail($sformatf("valid or ready output high during the core reset (%b)", outputs[15:7]));
        if ({usb_din_abort, usb_sts_abort, port_tx_abort} != 4'b1111)
          fail($sformatf("abort outputs %b during the core reset", {usb_din_abort, usb_sts_abort, port_tx_abort}));
      end
      core_release_cycle = cycle + 1;
    end else begin
      if (core_reset_edges > 0 && cycle == core_release_cycle && outputs != 0)
        fail("valid or ready output high in the first cycle after the core reset");
      core_reset_edges = 0;
      if (cycle - core_release_cycle > 16 && {usb_din_abort, usb_sts_abort, port_tx_abort} != 0)
        fail($sformatf("abort outputs %b outside a reset", {usb_din_abort, usb_sts_abort, port_tx_abort}));
      if (usb_cmd_ready && cmd_ready_cycle < 0) cmd_ready_cycle = cycle;
      if (usb_cmd_ready && !(signature_seen[0] && signature_seen[1]) && cycle - core_release_cycle < 65000)
        fail("usb_cmd_ready high before both drives sent their signature");
    end
  end

  // The two-stage synchronizer lets the logic leave reset at the second clk edge after rst_n rises,
  // and the abort outputs fall at the third, the first edge at which the logic runs. In test mode
  // rst_n bypasses the synchronizer, so they fall at the first edge. Each sample is taken before its
  // edge acts. Abort outputs rise with the assertion itself, even for a reset of a single edge.
  int   core_release_edges = 0;
  logic core_release_test  = 1'b0;

  always @(posedge clk) begin : core_release_check
    logic [3:0]  aborts;
    logic [15:0] outputs;
    int          fall_edge;
    aborts = {usb_din_abort, usb_sts_abort, port_tx_abort};
    outputs = {usb_cmd_ready, usb_dout_ready, usb_din_valid, usb_sts_valid, usb_erdy_valid,
               port_tx_valid, port_rx_ready, 7'h00};
    if (!rst_n) begin
      if (cycle > 12 && aborts != 4'b1111)
        fail($sformatf("abort outputs %b at the first edge of the core reset", aborts));
      core_release_edges = 0;
      core_release_test = test_mode;
    end else if (core_release_edges <= 4) begin
      core_release_edges++;
      fall_edge = core_release_test ? 1 : 3;
      if (core_release_edges <= fall_edge && aborts != 4'b1111)
        fail($sformatf("abort outputs %b before edge %0d after the core reset release, test_mode %b",
                       aborts, core_release_edges, core_release_test));
      if (core_release_edges == fall_edge + 1 && aborts != 4'b0000)
        fail($sformatf("abort outputs %b after edge %0d of the core reset release, expected to fall there, test_mode %b",
                       aborts, fall_edge, core_release_test));
      if (core_release_edges <= fall_edge && outputs != 0)
        fail($sformatf("valid or ready output high before edge %0d after the core reset release (%b), test_mode %b",
                       core_release_edges, outputs[15:7], core_release_test));
    end
  end

  always @(posedge mcu_clk) begin : mcu_reset_check
    if (!mcu_rst_n) begin
      mcu_reset_edges++;
      if (mcu_reset_edges >= 4 && !mcu_tx_abort) fail("mcu_tx_abort low during the channel reset");
      mcu_release_cycle = mcu_cycle + 1;
    end else begin
      mcu_reset_edges = 0;
      if (mcu_cycle - mcu_release_cycle > 16 && rst_n && cycle - core_release_cycle > 32 && mcu_tx_abort)
        fail("mcu_tx_abort high outside a reset");
    end
    // a core reset reaches the channel domain through a synchronizer
    core_reset_mcu_edges = rst_n ? 0 : core_reset_mcu_edges + 1;
    if (core_reset_mcu_edges >= 4 && !mcu_tx_abort) fail("mcu_tx_abort low during the core reset");
    if ((!mcu_rst_n && mcu_reset_edges >= 4) || core_reset_mcu_edges >= 4) begin
      if (mcu_rx_ready || mcu_tx_valid) fail("mcu_rx_ready or mcu_tx_valid high during a reset");
    end
  end

  // The channel reset release passes a synchronizer of at least two stages as well.
  int channel_release_edges = 3;

  always @(posedge mcu_clk) begin : channel_release_check
    if (!mcu_rst_n) begin
      channel_release_edges = 0;
    end else if (channel_release_edges < 3) begin
      channel_release_edges++;
      if (channel_release_edges <= 2 && (!mcu_tx_abort || mcu_rx_ready || mcu_tx_valid))
        fail($sformatf("channel ports at edge %0d after the channel reset release: abort %b, rx_ready %b, tx_valid %b",
                       channel_release_edges, mcu_tx_abort, mcu_rx_ready, mcu_tx_valid));
    end
  end

  // mcu_tx_abort is a channel register. The channel reset sets it at once, a core reset at the
  // third or fourth channel edge after its assertion, and it falls only at the edge at which
  // mcu_rx_ready rises. Sampled at the falling edge, so each sample follows one rising edge.
  int   core_assert_edges = -1;
  logic abort_sample      = 1'b1;
  logic rx_ready_sample   = 1'b0;

  always @(negedge mcu_rst_n) begin : channel_abort_set
    #0.5;
    if (cycle > 12 && !mcu_rst_n && !mcu_tx_abort) fail("mcu_tx_abort not set at once by mcu_rst_n");
  end

  always @(negedge rst_n) begin : core_assert_start
    if (cycle > 12) core_assert_edges = (mcu_rst_n && !mcu_tx_abort) ? 0 : -1;
  end

  always @(posedge mcu_clk) begin : core_assert_count
    if (core_assert_edges >= 0) core_assert_edges++;
  end

  always @(negedge mcu_clk) begin : channel_abort_edges
    if (core_assert_edges >= 1 && !mcu_rst_n) core_assert_edges = -1;
    if (core_assert_edges >= 1 && core_assert_edges <= 2 && mcu_tx_abort)
      fail($sformatf("mcu_tx_abort rose at channel edge %0d after the core reset", core_assert_edges));
    if (core_assert_edges >= 4) begin
      if (!mcu_tx_abort) fail("mcu_tx_abort still low four channel edges after the core reset");
      core_assert_edges = -1;
    end
    if (cycle > 12) begin
      if (abort_sample && !mcu_tx_abort && !(!rx_ready_sample && mcu_rx_ready))
        fail("mcu_tx_abort fell at an edge at which mcu_rx_ready did not rise");
      if (abort_sample && !rx_ready_sample && mcu_rx_ready && mcu_tx_abort)
        fail("mcu_rx_ready rose while mcu_tx_abort stayed high");
      if (mcu_tx_abort && (mcu_rx_ready || mcu_tx_valid))
        fail($sformatf("mcu_rx_ready %b or mcu_tx_valid %b high while mcu_tx_abort is high", mcu_rx_ready,
                       mcu_tx_valid));
    end
    abort_sample = mcu_tx_abort;
    rx_ready_sample = mcu_rx_ready;
  end

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  logic [15:0] next_tag       = 16'h0100;
  int          table_entries  = 32;
  logic [31:0] depth_word     = 32'h0000_2020;
  int          watchdog_limit = 0;
  logic        feed_enable [2] = '{1'b0, 1'b0};
  int          feed_depth      = 4;
  int          feed_blocks     = 16;
  int          feed_count  [2] = '{0, 0};
  int          mcu_ready_rise  = -1;
  int          mcu_first_take  = -1;

  function automatic logic [15:0] fresh_tag();
    next_tag = next_tag + 1;
    return next_tag;
  endfunction

  function automatic int read_of(int lun, logic [63:0] lba, int blocks);
    return make_rw(lun, 1'b0, chance(RANDOM_TEST, 50), lba, 32'(blocks), chance(RANDOM_TEST, 25), fresh_tag());
  endfunction

  function automatic int write_of(int lun, logic [63:0] lba, int blocks);
    return make_rw(lun, 1'b1, chance(RANDOM_TEST, 50), lba, 32'(blocks), chance(RANDOM_TEST, 25), fresh_tag());
  endfunction

  function automatic logic [127:0] cdb_inquiry(int length);
    logic [127:0] cdb;
    cdb = 128'h12;
    cdb = put_be(cdb, 3, 2, 64'(length));
    return cdb;
  endfunction

  function automatic void random_traffic(int percent);
    iu_gap_percent = percent;
    erdy_stall_percent = percent;
    dout_gap_percent = percent;
    din_stall_percent = percent;
    sts_stall_percent = percent;
    mcu_gap_percent = percent;
    mcu_stall_percent = percent;
    for (int p = 0; p < 2; p++) begin
      drive_tx_stall[p] = percent;
      drive_rx_gap[p] = percent;
      drive_sdb_delay[p] = 2 * percent;
      drive_split[p] = percent > 0;
      drive_auto_percent[p] = (percent > 0) ? 50 : 0;
      drive_reorder[p] = (percent > 0) ? 4 : 2;
    end
  endfunction

  function automatic void report_command(int id);
    $display("  command %0d tag %h kind %0d port %0d dir %0d bytes %0d moved %0d", id, commands[id].tag,
             commands[id].kind, commands[id].port, commands[id].dir, commands[id].bytes, commands[id].moved);
    $display("    requested %0d taken %0d announced %0d received %0d media %0d link %0d", commands[id].requested,
             commands[id].taken_packets, commands[id].announced, commands[id].received, commands[id].media_beats,
             commands[id].link_beats);
  endfunction

  // mid-traffic core reset: everything the host had in flight is lost
  function automatic void host_core_reset();
    foreach (awaiting_list[i]) begin
      int id;
      id = awaiting_list[i];
      commands[id].lost = 1'b1;
      commands[id].awaiting = 1'b0;
      if (commands[id].owns_tag && tag_owner[commands[id].tag] == id) tag_owner[commands[id].tag] = -1;
    end
    awaiting_list.delete();
    port_outstanding = '{0, 0};
    issue_queue[0].delete();
    issue_queue[1].delete();
    // the USB layer finishes a data-out packet it has begun
    dout_request_id.delete();
    dout_request_packets.delete();
    if (dout_current >= 0 && (dout_packet_beat > 0 || usb_dout_valid)) dout_packets_left = 1;
    else dout_current = -1;
    write_requested_bytes = '{0, 0};
    write_received_bytes = '{0, 0};
    mcu_answer_id.delete();
    mcu_answer_due.delete();
    mcu_read_address.delete();
    mcu_read_value.delete();
    mcu_read_mask.delete();
  endfunction

  // channel reset: the microcontroller forgets what it had not answered
  function automatic void mcu_model_reset();
    foreach (awaiting_list[i]) begin
      int id;
      id = awaiting_list[i];
      if (commands[id].to_mcu && commands[id].kind == KIND_FORWARD) begin
        commands[id].zero_fill = 1'b1;
        expect_check(id, 4'hb, 8'h29, 8'h00, DESC_ZERO);
      end
    end
    mcu_out.delete();
    mcu_answer_id.delete();
    mcu_answer_due.delete();
    mcu_read_address.delete();
    mcu_read_value.delete();
    mcu_read_mask.delete();
    mcu_tx_hold = 1'b0;
    mcu_answer_hold = 1'b0;
  endfunction

  // Holds the host pipes and slows the drives in random bursts, so queues fill and drain.
  logic stall_bursts = 1'b0;
  int   stall_left   = 0;

  always @(posedge clk) begin : burst_stalls
    if (stall_bursts) begin
      if (stall_left > 0) begin
        stall_left--;
      end else begin
        erdy_hold = chance(RANDOM_TEST, 30);
        din_hold = chance(RANDOM_TEST, 30);
        sts_hold = chance(RANDOM_TEST, 20);
        dout_hold = chance(RANDOM_TEST, 20);
        for (int p = 0; p < 2; p++) begin
          drive_tx_stall[p] = chance(RANDOM_TEST, 30) ? 90 : 0;
          drive_rx_gap[p] = chance(RANDOM_TEST, 30) ? 90 : 0;
        end
        stall_left = random_range(RANDOM_TEST, 20, 600);
      end
    end
  end

  function automatic void stop_stall_bursts();
    stall_bursts = 1'b0;
    erdy_hold = 1'b0;
    din_hold = 1'b0;
    sts_hold = 1'b0;
    dout_hold = 1'b0;
    drive_tx_stall = '{0, 0};
    drive_rx_gap = '{0, 0};
  endfunction

  always @(posedge clk) begin : feeder
    for (int p = 0; p < 2; p++) begin
      if (feed_enable[p] && port_outstanding[p] < feed_depth) begin
        int id;
        id = make_rw(p, 1'b0, 1'b0, 64'h60_0000 + 64'(feed_count[p] * feed_blocks), 32'(feed_blocks), 1'b0,
                     fresh_tag());
        submit(id);
        feed_count[p]++;
      end
    end
  end

  always @(posedge mcu_clk) begin : channel_start
    if (!mcu_rst_n) begin
      mcu_ready_rise = -1;
      mcu_first_take = -1;
    end else begin
      if (mcu_rx_ready && mcu_ready_rise < 0) mcu_ready_rise = mcu_cycle;
      if (mcu_rx_valid && mcu_rx_ready && mcu_first_take < 0) mcu_first_take = mcu_cycle;
    end
  end

  always @(posedge clk) begin : watchdog
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test still going at cycle %0d", watchdog_limit));
      foreach (awaiting_list[i]) report_command(awaiting_list[i]);
      for (int p = 0; p < 2; p++)
        $display("  drive %0d: buffer %0d reserved %0d link state %0d stream %h, %0d planned, %0d queued, %0d FIFO beats",
                 p, drive_occupancy[p], drive_reserved[p], drive_link_state[p],
                 drive_link_id[p] >= 0 ? commands[drive_link_id[p]].tag : 16'hffff, drive_plan[p].size(),
                 drive_queue[p].size(), drive_fifo[p].size());
      for (int p = 0; p < 2; p++)
        foreach (drive_plan[p][i]) report_command(drive_plan[p][i]);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_all(int limit, string what);
    int start;
    start = cycle;
    while (awaiting_list.size() > 0 || iu_data.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d commands without status after %0d cycles", what, awaiting_list.size(), limit));
        foreach (awaiting_list[i]) report_command(awaiting_list[i]);
        return;
      end
    end
  endtask

  task automatic wait_received(int id, int limit, string what);
    int start;
    start = cycle;
    while (!commands[id].received) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: stream %h never reached its drive", what, commands[id].tag));
        return;
      end
    end
  endtask

  task automatic wait_done(int id, int limit, string what);
    int start;
    start = cycle;
    while (!commands[id].done) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: stream %h has no status", what, commands[id].tag));
        report_command(id);
        return;
      end
    end
  endtask

  task automatic wait_channel(int limit, string what);
    int start;
    start = cycle;
    while (mcu_out.size() > 0 || mcu_read_address.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: channel packets still pending after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Words taken before the clear of a core reset reaches the channel are lost, so the microcontroller
  // sends again only once mcu_tx_abort has risen and fallen.
  task automatic wait_link_up(string what);
    int start;
    start = cycle;
    while (!mcu_tx_abort && cycle - start < 200) @(posedge clk);
    if (!mcu_tx_abort) fail($sformatf("%s: mcu_tx_abort never rose after the core reset", what));
    while (mcu_tx_abort && cycle - start < 6000) @(posedge clk);
    if (mcu_tx_abort) fail($sformatf("%s: mcu_tx_abort still high %0d cycles after the core reset", what, cycle - start));
  endtask

  function automatic void submit_pair(int first, int second);
    submit(first);
    submit(second);
  endfunction

  // malformed command IUs, each answered with INVALID INFORMATION UNIT
  function automatic void submit_invalid(int form);
    int id;
    logic [127:0] header;
    logic [15:0] tag;
    tag = fresh_tag();
    id = new_command(tag, 0);
    commands[id].port = -1;
    answer_locally(id);
    expect_response(id, 8'h02);
    commands[id].awaiting = 1'b1;
    awaiting_list.push_back(id);
    header = iu_header(tag, 0);
    case (form)
      0: begin
        header[7:0] = 8'h05;
        push_beat(header, tag, 1'b0);
        push_beat(cdb_rw10(1'b0, 1'b0, 32'h100, 16'h1), tag, 1'b1);
      end
      1: push_beat(header, tag, 1'b1);
      2: begin
        push_beat(header, tag, 1'b0);
        push_beat(cdb_rw10(1'b0, 1'b0, 32'h100, 16'h1), tag, 1'b0);
        push_beat(128'h0, tag, 1'b1);
      end
      3: begin
        push_beat(header, tag ^ 16'h0800, 1'b0);
        push_beat(cdb_rw10(1'b0, 1'b0, 32'h100, 16'h1), tag ^ 16'h0800, 1'b1);
      end
      default: begin
        header[55:48] = 8'h04;
        push_beat(header, tag, 1'b0);
        push_beat(cdb_rw10(1'b0, 1'b0, 32'h100, 16'h1), tag, 1'b1);
      end
    endcase
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int counts [3];
    int sizes  [3];
    int depths [3];
    int rate   [2];
    int lowest;
    counts = '{5, 40, 5};
    sizes = '{32, 8, 32};
    depths = '{4, 8, 4};
    for (int phase = 0; phase < 3; phase++) phase_last[phase] = counts[phase] - 1;
    random_traffic(0);
    drive_sdb_delay = '{8, 8};
    drive_auto_percent = '{50, 50};

    // reads, mixed, writes, each port kept busy
    for (int phase = 0; phase < 3; phase++) begin
      int issued [2];
      issued = '{0, 0};
      while (issued[0] < counts[phase] || issued[1] < counts[phase]) begin
        for (int p = 0; p < 2; p++) begin
          if (issued[p] < counts[phase] && port_outstanding[p] < depths[phase]) begin
            int id;
            logic write;
            logic [63:0] lba;
            write = (phase == 2) || (phase == 1 && chance(RANDOM_TEST, 50));
            lba = 64'h10_0000 * 64'(phase + 1) + (write ? 64'h8_0000 : 64'h0) + 64'(issued[p] * sizes[phase]);
            id = make_rw(p, write, chance(RANDOM_TEST, 50), lba, 32'(sizes[phase]), 1'b0, fresh_tag());
            commands[id].phase = phase;
            submit(id);
            issued[p]++;
          end
        end
        @(posedge clk);
      end
    end
    wait_all(60000, "workload");

    // media rate over whole periods: a beat of 8 bytes in a period of 28 cycles at 140 MHz is 40 MB/s
    lowest = 0;
    for (int p = 0; p < 2; p++) begin
      if (window_periods[p] == 0) fail($sformatf("workload: port %0d never reached a measurement window", p));
      rate[p] = (window_periods[p] > 0) ? window_beats[p] * 40 / window_periods[p] : 0;
      $display("workload: port %0d moved %0d media beats in %0d periods of 28 cycles, %0d MB/s", p, window_beats[p],
               window_periods[p], rate[p]);
      $display("workload: port %0d lost %0d slots with a full buffer, %0d with an empty one, %0d idle with commands waiting",
               p, window_full[p], window_dry[p], window_idle[p]);
      if (p == 0 || rate[p] < lowest) lowest = rate[p];
    end
    $display("FIGURE sata_min_mbps %0d", lowest);

    // Every seed runs on its own and prints its own figure, and each run holds the bound itself.
    if (lowest < 600) fail($sformatf("workload: lower media rate %0d MB/s, below 600 MB/s", lowest));
  endtask

  // ==========================================================================
  // Run: write cut-through
  // ==========================================================================

  task automatic test_cut_through();
    int id;
    int start;
    random_traffic(0);
    drive_auto_percent[0] = 0;
    dout_hold = 1'b1;
    id = make_rw(0, 1'b1, 1'b0, 64'h8000, 32'd8, 1'b0, fresh_tag());
    cut_id = id;
    activate_cycle[0] = -1;
    submit(id);
    start = cycle;
    while (commands[id].requested == 0 || activate_cycle[0] < 0) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail("cut_through: no ERDY or no DMA Activate for the write");
        break;
      end
    end
    wait_cycles(16);
    dout_hold = 1'b0;
    wait_all(20000, "cut_through");
    if (cut_west_cycle < 0 || cut_east_cycle < 0) fail("cut_through: first data beat not seen at both edges");
    else $display("FIGURE cut_through_cycles %0d", cut_east_cycle - cut_west_cycle);

    // back-pressured write through the same path
    random_traffic(25);
    for (int i = 0; i < 4; i++) submit(write_of(i % 2, 64'h8100 + 64'(64 * i), 8 + 8 * i));
    wait_all(40000, "cut_through writes");
  endtask

  // ==========================================================================
  // Run: command IU burst with overlapped tags
  // ==========================================================================

  task automatic test_iu_burst();
    int forward_id;
    int held_id;
    int held [$];
    int burst [$];
    int largest;
    int start;
    random_traffic(20);

    // one forwarded command and one port 1 read stay in flight
    mcu_answer_hold = 1'b1;
    forward_id = make_forward(0, cdb_inquiry(96), 16'h0300, 96, 8'h00, 4'h0, 8'h00, 8'h00);
    submit(forward_id);
    drive_allow[1] = 0;
    held_id = make_rw(1, 1'b0, 1'b0, 64'h9000, 32'd8, 1'b0, 16'h0301);
    submit(held_id);
    wait_received(held_id, 4000, "iu_burst");
    start = cycle;
    while (!commands[forward_id].mcu_seen && cycle - start < 4000) @(posedge clk);
    if (!commands[forward_id].mcu_seen) fail("iu_burst: forwarded command never reached the channel");

    // back to back, so the one-cycle check sees each neighbour
    burst.push_back(make_rw(0, 1'b0, 1'b0, 64'h9100, 32'd8, 1'b0, 16'h0010));
    burst.push_back(make_rw(0, 1'b0, 1'b1, 64'h9200, 32'd8, 1'b0, 16'h0010));
    expect_overlap(burst[1]);
    burst.push_back(make_rw(0, 1'b1, 1'b0, 64'h9300, 32'd8, 1'b0, 16'h0011));
    burst.push_back(make_rw(1, 1'b0, 1'b0, 64'h9400, 32'd8, 1'b0, 16'h0011));
    expect_overlap(burst[3]);
    burst.push_back(make_rw(1, 1'b1, 1'b1, 64'h9500, 32'd8, 1'b0, 16'h0012));
    burst.push_back(make_rw(1, 1'b0, 1'b0, 64'h9600, 32'd4, 1'b0, 16'h0013));
    burst.push_back(make_rw(0, 1'b0, 1'b0, 64'h9700, 32'd4, 1'b0, 16'h0012));
    expect_overlap(burst[6]);
    burst.push_back(make_rw(0, 1'b0, 1'b0, 64'h9800, 32'd4, 1'b0, 16'h0300));
    expect_overlap(burst[7]);
    burst.push_back(make_rw(0, 1'b0, 1'b1, 64'h9900, 32'd4, 1'b0, 16'h0301));
    expect_overlap(burst[8]);
    burst.push_back(make_forward(2, cdb_inquiry(64), 16'h0014, 64, 8'h00, 4'h0, 8'h00, 8'h00));
    burst.push_back(make_rw(1, 1'b0, 1'b0, 64'h9a00, 32'd4, 1'b0, 16'h0014));
    expect_overlap(burst[10]);
    for (int i = 0; i < 9; i++)
      burst.push_back(make_rw(i % 2, i % 3 == 0, i % 2 == 1, 64'ha000 + 64'(i * 64), 32'(1 + 2 * i), 1'b0,
                              16'h0020 + 16'(i)));
    while (iu_data.size() > 0) @(posedge clk);
    iu_gap_percent = 0;
    iu_accept_cycles.delete();
    foreach (burst[i]) submit(burst[i]);
    start = cycle;
    while (iu_accept_cycles.size() < burst.size() && cycle - start < 2000) @(posedge clk);
    iu_gap_percent = 20;
    largest = 0;
    if (iu_accept_cycles.size() < burst.size()) fail("iu_burst: the burst was not accepted");
    for (int i = 1; i < iu_accept_cycles.size(); i++)
      if (iu_accept_cycles[i] - iu_accept_cycles[i - 1] > largest) largest = iu_accept_cycles[i] - iu_accept_cycles[i - 1];

    // the first holder of each tag completes unaffected
    mcu_answer_hold = 1'b0;
    drive_allow[1] = -1;
    wait_all(40000, "iu_burst");

    // a tag used again by the next IU, after its command ended
    submit(make_rw(0, 1'b0, 1'b0, 64'hb100, 32'd2, 1'b0, 16'h0030));
    wait_all(10000, "iu_burst tag reuse");
    submit(make_rw(1, 1'b1, 1'b0, 64'hb200, 32'd2, 1'b0, 16'h0030));
    wait_all(10000, "iu_burst tag reuse");
    submit(make_forward(0, 128'h0, 16'h0031, 0, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(10000, "iu_burst tag reuse");
    submit(make_rw(0, 1'b0, 1'b1, 64'hb300, 32'd2, 1'b0, 16'h0031));
    wait_all(10000, "iu_burst tag reuse");

    // a command that ends frees its own tag only, whichever of a pair ends first
    for (int order = 0; order < 2; order++) begin
      int pair [2];
      int probe;
      drive_allow[0] = 0;
      pair[0] = make_rw(0, 1'b0, 1'b0, 64'hb400 + 64'(order * 64), 32'd2, 1'b0, 16'h0040 + 16'(2 * order));
      pair[1] = make_rw(0, 1'b0, 1'b0, 64'hb420 + 64'(order * 64), 32'd2, 1'b0, 16'h0041 + 16'(2 * order));
      submit_pair(pair[0], pair[1]);
      wait_received(pair[0], 4000, "iu_burst pair");
      wait_received(pair[1], 4000, "iu_burst pair");
      drive_pick[0].push_back(pair[order]);
      drive_allow[0] = 1;
      wait_done(pair[order], 8000, "iu_burst pair");
      probe = make_rw(1, 1'b0, 1'b0, 64'hb500, 32'd2, 1'b0, commands[pair[1 - order]].tag);
      expect_overlap(probe);
      submit(probe);
      wait_done(probe, 4000, "iu_burst pair");
      drive_allow[0] = -1;
      wait_all(10000, "iu_burst pair");
    end

    // Eight tags of one port end one at a time. Each freed tag is used again at once, and every tag
    // still in flight must still be refused.
    held.delete();
    drive_allow[0] = 0;
    for (int i = 0; i < 8; i++) begin
      held.push_back(make_rw(0, 1'b0, 1'b0, 64'hb600 + 64'(i * 16), 32'd2, 1'b0, 16'h0050 + 16'(i)));
      submit(held[i]);
    end
    foreach (held[i]) wait_received(held[i], 4000, "iu_burst release");
    for (int step = 0; step < 8; step++) begin
      int index;
      int reuse;
      int probes [$];
      index = (3 * step) % 8;
      drive_pick[0].push_back(held[index]);
      drive_allow[0] = 1;
      wait_done(held[index], 8000, "iu_burst release");
      reuse = make_rw(0, 1'b0, step % 2 == 1, 64'hb700 + 64'(step * 16), 32'd2, 1'b0, commands[held[index]].tag);
      submit(reuse);
      foreach (held[j]) begin
        if (j != index) begin
          probes.push_back(make_rw(1, 1'b0, 1'b0, 64'hb800, 32'd2, 1'b0, commands[held[j]].tag));
          expect_overlap(probes[probes.size() - 1]);
          submit(probes[probes.size() - 1]);
        end
      end
      foreach (probes[j]) wait_done(probes[j], 4000, "iu_burst release probe");
      wait_received(reuse, 4000, "iu_burst release reuse");
      held[index] = reuse;
    end
    drive_allow[0] = -1;
    wait_all(20000, "iu_burst release");

    // A burst of reads fills the table of port 0 while its drive is slow to take Register FISes, so the
    // issue queue takes every command.
    burst.delete();
    for (int i = 0; i < table_entries; i++)
      burst.push_back(make_rw(0, 1'b0, i % 2 == 1, 64'hc000 + 64'(i * 16), 32'd2, 1'b0, fresh_tag()));
    drive_tx_stall[0] = 80;
    iu_gap_percent = 0;
    iu_accept_cycles.delete();
    foreach (burst[i]) submit(burst[i]);
    start = cycle;
    while (iu_accept_cycles.size() < burst.size() && cycle - start < 2000) @(posedge clk);
    iu_gap_percent = 20;
    if (iu_accept_cycles.size() < burst.size()) fail("iu_burst: the burst of reads was not accepted");
    for (int i = 1; i < iu_accept_cycles.size(); i++) begin
      if (iu_accept_cycles[i] - iu_accept_cycles[i - 1] > 2)
        fail($sformatf("iu_burst: reads for one port accepted %0d cycles apart while its drive is slow",
                       iu_accept_cycles[i] - iu_accept_cycles[i - 1]));
      if (iu_accept_cycles[i] - iu_accept_cycles[i - 1] > largest) largest = iu_accept_cycles[i] - iu_accept_cycles[i - 1];
    end
    drive_tx_stall[0] = 20;
    wait_all(30000, "iu_burst reads for one port");
    $display("FIGURE iu_interval_cycles %0d", largest);
  endtask

  // ==========================================================================
  // Run: tag used again right after its status
  // ==========================================================================

  // The first command is answered without data, and the READ (10) with its tag is the very next IU.
  task automatic test_tag_reuse();
    random_traffic(0);
    for (int form = 0; form < 8; form++) begin
      int first, second;
      int lun;
      logic [15:0] tag;
      lun = form % 2;
      tag = fresh_tag();
      if (form % 4 < 2) first = make_pass(lun, 1'b1, 3, 8'h00, 8'he5, 16'h0, 16'h0, 48'h0, 8'h40, tag);
      else first = make_rw(lun, 1'b0, 1'b0, 64'he000, 32'd0, 1'b0, tag);
      submit(first);
      wait_done(first, 8000, "tag_reuse");
      if (iu_data.size() != 0) fail("tag_reuse: another IU waits in the command pipe");

      // the second half of the forms waits one cycle more, so both cycle parities are used
      wait_cycles(form / 4);
      second = make_rw(lun, 1'b0, 1'b0, 64'he100 + 64'(form * 64), 32'd4, 1'b0, tag);
      submit(second);
      wait_done(second, 8000, "tag_reuse");
      if (!commands[second].received) fail($sformatf("tag_reuse: READ (10) with tag %h never reached its drive", tag));
    end
  endtask

  // ==========================================================================
  // Run: READ and WRITE translation
  // ==========================================================================

  task automatic test_read_write();
    logic [63:0] lbas [4];
    int blocks [4];
    random_traffic(20);
    lbas = '{64'h1000, 64'h12_3456_7800, 64'hffff_ffff_ff00, 64'hffff_ff00};
    blocks = '{16, 24, 8, 1};

    // A Register FIS follows a write's Data FIS into a transmit queue that the transport layer drains
    // slowly.
    for (int port = 0; port < 2; port++) begin
      int write_id;
      int start;
      drive_tx_stall[port] = 90;
      write_id = write_of(port, 64'h44_0000 + 64'(port * 64), 2);
      submit(write_id);
      start = cycle;
      while (commands[write_id].link_beats < 16 && cycle - start < 20000) @(posedge clk);
      if (commands[write_id].link_beats < 16) fail("read_write: the write's Data FIS never began");
      submit(read_of(port, 64'h44_1000 + 64'(port * 64), 1));
      submit(read_of(port, 64'h44_2000 + 64'(port * 64), 1));
      wait_all(40000, "read_write transmit back-pressure");
      drive_tx_stall[port] = 20;
    end

    // writes on both ports with and without FUA
    submit(make_rw(0, 1'b1, 1'b0, lbas[0], 32'(blocks[0]), 1'b0, fresh_tag()));
    submit(make_rw(1, 1'b1, 1'b1, lbas[1], 32'(blocks[1]), 1'b1, fresh_tag()));
    submit(make_rw(0, 1'b1, 1'b1, lbas[2], 32'(blocks[2]), 1'b0, fresh_tag()));
    submit(make_rw(1, 1'b1, 1'b0, lbas[3], 32'(blocks[3]), 1'b1, fresh_tag()));
    wait_all(40000, "read_write writes");

    // read back, plus a long read
    submit(make_rw(0, 1'b0, 1'b0, lbas[0], 32'(blocks[0]), 1'b1, fresh_tag()));
    submit(make_rw(1, 1'b0, 1'b1, lbas[1], 32'(blocks[1]), 1'b0, fresh_tag()));
    submit(make_rw(0, 1'b0, 1'b1, lbas[2], 32'(blocks[2]), 1'b1, fresh_tag()));
    submit(make_rw(1, 1'b0, 1'b0, lbas[3], 32'(blocks[3]), 1'b0, fresh_tag()));
    submit(make_rw(0, 1'b0, 1'b1, 64'h40_0000, 32'd64, 1'b0, fresh_tag()));

    // answered without a FIS
    submit(make_rw(0, 1'b0, 1'b0, 64'h2000, 32'd0, 1'b0, fresh_tag()));
    submit(make_rw(1, 1'b1, 1'b1, 64'h2000, 32'd0, 1'b0, fresh_tag()));
    submit(make_rw(0, 1'b0, 1'b1, 64'h1_0000_0000_0000, 32'd8, 1'b0, fresh_tag()));
    submit(make_rw(1, 1'b1, 1'b1, 64'h100, 32'd65537, 1'b0, fresh_tag()));
    submit(make_rw(0, 1'b0, 1'b1, 64'h8000_0000_0000_0000, 32'd1, 1'b0, fresh_tag()));
    for (int form = 0; form < 5; form++) submit_invalid(form);

    // other LUNs go to the microcontroller
    submit(make_forward(3, cdb_rw10(1'b0, 1'b0, 32'h100, 16'h1), fresh_tag(), 512, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(make_forward(4, cdb_rw10(1'b1, 1'b0, 32'h100, 16'h1), fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(60000, "read_write reads");

    // data-in held until both segments of each port are full
    din_hold = 1'b1;
    for (int i = 0; i < 4; i++) submit(read_of(i % 2, 64'h41_0000 + 64'(i * 64), 32));
    wait_cycles(6000);
    din_hold = 1'b0;
    wait_all(60000, "read_write with data-in held");

    // ERDY requests held until both segments of each port hold a whole read
    erdy_hold = 1'b1;
    for (int i = 0; i < 4; i++) submit(read_of(i / 2, 64'h41_4000 + 64'(i * 64), 8));
    wait_cycles(5000);
    erdy_hold = 1'b0;
    wait_all(40000, "read_write with ERDY held");
    erdy_hold = 1'b1;
    for (int i = 0; i < 4; i++) submit(read_of(i % 2, 64'h41_8000 + 64'(i * 64), 32));
    submit(write_of(0, 64'h41_c000, 16));
    wait_cycles(6000);
    erdy_hold = 1'b0;
    wait_all(60000, "read_write with ERDY held");

    // data-in back-pressure while the drives stream at full rate
    din_stall_percent = 60;
    drive_rx_gap = '{0, 0};
    for (int i = 0; i < 4; i++) submit(read_of(i % 2, 64'h41_e000 + 64'(i * 64), 24));
    submit(write_of(0, 64'h41_f000, 24));
    wait_all(60000, "read_write with data-in back-pressure");

    // announcements of four packets followed by more packets of the same reads
    for (int round = 0; round < 2; round++) begin
      erdy_hold = 1'b1;
      din_hold = round == 0;
      submit(read_of(0, 64'h43_0000 + 64'(round * 256), 12));
      submit(read_of(1, 64'h43_1000 + 64'(round * 256), 10));
      submit(read_of(0, 64'h43_2000 + 64'(round * 256), 40));
      submit(read_of(1, 64'h43_3000 + 64'(round * 256), 16));
      submit(make_forward(2, cdb_inquiry(1024), fresh_tag(), 1024, 8'h00, 4'h0, 8'h00, 8'h00));
      wait_cycles(4000);
      erdy_hold = 1'b0;
      wait_cycles(400);
      din_hold = 1'b0;
      wait_all(60000, "read_write four-packet announcements");
    end
    $display("read_write: data-in ERDY counts 1 to 4: %0d %0d %0d %0d", erdy_in_counts[1], erdy_in_counts[2],
             erdy_in_counts[3], erdy_in_counts[4]);
    random_traffic(20);

    // reads and writes through both segments of one port at once
    for (int i = 0; i < 8; i++) begin
      submit(make_rw(0, i % 2 == 1, 1'b0, 64'h42_0000 + 64'(i * 64), 32'd24, 1'b0, fresh_tag()));
      submit(make_rw(1, i % 2 == 0, 1'b1, 64'h42_0000 + 64'(i * 64), 32'd24, 1'b0, fresh_tag()));
    end
    wait_all(80000, "read_write both directions");
  endtask

  // ==========================================================================
  // Run: UNMAP
  // ==========================================================================

  task automatic test_unmap();
    logic [47:0] lbas [8];
    int counts [8];
    int first, second;
    random_traffic(20);
    for (int i = 0; i < 8; i++) begin
      lbas[i] = 48'h0;
      counts[i] = 0;
    end

    // several descriptors, one above 65,535 blocks and one of zero
    lbas[0] = 48'h1000;        counts[0] = 8;
    lbas[1] = 48'h2_0000_0000; counts[1] = 200000;
    lbas[2] = 48'h5000;        counts[2] = 0;
    lbas[3] = 48'h7fff_0000_0000; counts[3] = 65535;
    first = make_unmap(0, fresh_tag(), 4, lbas, counts, 1'b0);
    if (commands[first].trim_entries != 6) fail("unmap: entry count of the bench");
    lbas[0] = 48'h10_0000;     counts[0] = 65535 * 66 + 7;
    lbas[1] = 48'h20_0000;     counts[1] = 1;
    second = make_unmap(1, fresh_tag(), 2, lbas, counts, 1'b0);
    submit_pair(first, second);
    wait_all(40000, "unmap");

    // lists that give no entry
    first = make_unmap(0, fresh_tag(), 0, lbas, counts, 1'b1);
    counts[0] = 0;
    second = make_unmap(1, fresh_tag(), 1, lbas, counts, 1'b0);
    submit_pair(first, second);
    wait_all(20000, "unmap without entries");
    first = make_unmap(0, fresh_tag(), 0, lbas, counts, 1'b0);
    submit(first);
    submit(read_of(1, 64'h3000, 8));
    wait_all(20000, "unmap header only");

    // queued commands around a TRIM
    submit(read_of(0, 64'h3100, 8));
    lbas[0] = 48'h4000; counts[0] = 300;
    submit(make_unmap(0, fresh_tag(), 1, lbas, counts, 1'b0));
    submit(write_of(0, 64'h3200, 8));
    wait_all(40000, "unmap between queued commands");

    // entries whose LBA carries into bits 47:32
    lbas[0] = 48'h0012_ffff_0001; counts[0] = 200000;
    first = make_unmap(0, fresh_tag(), 1, lbas, counts, 1'b0);
    submit(first);
    wait_all(20000, "unmap LBA carry");

    // The descriptor length field covers one descriptor of the two in the list, and only that one is
    // trimmed (SBC, UNMAP BLOCK DESCRIPTOR DATA LENGTH).
    begin
      logic [127:0] beat;
      lbas[0] = 48'h6000; counts[0] = 70000;
      lbas[1] = 48'h7000; counts[1] = 5;
      first = make_unmap(1, fresh_tag(), 2, lbas, counts, 1'b0);
      beat = parameter_store[first * 512];
      beat[23:16] = 8'h00;
      beat[31:24] = 8'h10;
      parameter_store[first * 512] = beat;
      commands[first].trim_entries = 2;
      commands[first].blocks = 1;
      commands[first].ata_count = 16'h0001;
      submit(first);
      wait_all(20000, "unmap short descriptor length");
    end

    // counts that set the high bits, giving thousands of entries
    lbas[0] = 48'h30_0000_0000; counts[0] = 32'h0fff_ffff;
    lbas[1] = 48'h40_0000_0000; counts[1] = 32'h0555_0000;
    lbas[2] = 48'h50_0000;      counts[2] = 65536;
    first = make_unmap(1, fresh_tag(), 3, lbas, counts, 1'b0);
    if (commands[first].trim_entries != 5465) fail("unmap: entry count of the bench");
    submit(first);
    submit(read_of(0, 64'h3300, 8));
    wait_all(60000, "unmap long list");
  endtask

  // ==========================================================================
  // Run: TRIM entries beyond the 16-bit block count
  // ==========================================================================

  // A FFFF_FFFFh descriptor gives 65,537 entries. Sixty-four of them need 65,537 blocks, whose COUNT
  // would wrap to 0001h, and the second list needs 65,536 blocks, whose COUNT would wrap to 0000h.
  task automatic test_trim_count();
    logic [47:0] lbas   [$];
    logic [31:0] counts [$];
    int lists [2];
    int issued [2];
    random_traffic(20);
    for (int d = 0; d < 64; d++) begin
      lbas.push_back(48'(d + 1) << 32);
      counts.push_back(32'hffff_ffff);
    end
    lists[0] = make_long_unmap(0, lbas, counts);
    counts[63] = 32'(65410 * 65535);
    lists[1] = make_long_unmap(1, lbas, counts);
    issued = drive_commands;
    submit_pair(lists[0], lists[1]);
    wait_done(lists[0], 20000, "trim_count");
    wait_done(lists[1], 20000, "trim_count");
    wait_cycles(200);
    for (int p = 0; p < 2; p++) begin
      if (drive_commands[p] != issued[p])
        fail($sformatf("trim_count: port %0d received %0d commands for an UNMAP beyond 65,535 blocks", p,
                       drive_commands[p] - issued[p]));
      if (commands[lists[p]].taken_packets != packets_of(lists[p]))
        fail($sformatf("trim_count: port %0d took %0d of the %0d list packets", p,
                       commands[lists[p]].taken_packets, packets_of(lists[p])));
    end

    // the port and its pending slot are free again
    lbas.delete();
    counts.delete();
    submit(read_of(0, 64'h4400, 8));
    begin
      logic [47:0] short_lbas   [8];
      int          short_counts [8];
      for (int i = 0; i < 8; i++) begin
        short_lbas[i] = 48'h4800 + 48'(i * 4096);
        short_counts[i] = 70000 * (i % 2);
      end
      submit(make_unmap(1, fresh_tag(), 8, short_lbas, short_counts, 1'b0));
    end
    wait_all(40000, "trim_count after the rejected lists");
  endtask

  // ==========================================================================
  // Run: host write skid against a drive read
  // ==========================================================================

  // An UNMAP list of three beats leaves the port's next host beat in the other skid entry, so a
  // write that follows holds its bank pair 1 beats in entry 0. The drive reads that write as it
  // arrives and takes turns with the skid head on each pair. Back-pressure on the drive's receive
  // side pauses those reads, so both skid entries are written in one cycle now and then.
  task automatic test_skid_turns();
    logic [47:0] lbas [8];
    int counts [8];
    random_traffic(0);
    for (int i = 0; i < 8; i++) begin
      lbas[i] = 48'h64_0000 + 48'(i * 4096);
      counts[i] = 8 + i;
    end
    for (int port = 0; port < 2; port++) begin
      drive_auto_percent[port] = 0;
      drive_tx_stall[port] = 30;
      for (int round = 0; round < 2; round++) begin
        int id;
        int start;
        if (round == 1) begin
          submit(make_unmap(port, fresh_tag(), 2, lbas, counts, 1'b0));
          wait_all(20000, "skid_turns odd list");
        end

        // first packets asked for and the DMA Activate received before any write data moves
        dout_hold = 1'b1;
        activate_cycle[port] = -1;
        id = make_rw(port, 1'b1, 1'b0, 64'h65_0000 + 64'(port * 4096 + round * 256), 32'd32, 1'b0, fresh_tag());
        submit(id);
        start = cycle;
        while ((commands[id].requested == 0 || activate_cycle[port] < 0) && cycle - start < 4000) @(posedge clk);
        if (commands[id].requested == 0 || activate_cycle[port] < 0)
          fail("skid_turns: no ERDY or no DMA Activate for the write");
        dout_hold = 1'b0;
        wait_all(20000, "skid_turns");
      end
    end
  endtask

  // ==========================================================================
  // Run: ATA PASS-THROUGH
  // ==========================================================================

  task automatic test_passthrough();
    int a, b;
    logic [63:0] beats [4];
    random_traffic(20);

    // FISes of other types from the drives are dropped
    beats = '{64'h0000_0000_0000_00c7, 64'h1234_5678_9abc_def0, 64'h0, 64'h0};
    push_fis(0, beats, 2, META_NONE, META_NONE);
    beats = '{64'h0000_0000_0000_0058, 64'h0, 64'h0, 64'h0};
    push_fis(1, beats, 1, META_NONE, META_NONE);

    // IDENTIFY DEVICE behind queued reads, and PIO data-out
    submit(read_of(0, 64'h5000, 8));
    a = make_pass(0, 1'b1, 4, 8'h0e, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag());
    b = make_pass(1, 1'b0, 5, 8'h06, 8'h30, 16'h0, 16'h2, 48'h02345, 8'h40, fresh_tag());
    submit_pair(a, b);
    wait_all(30000, "passthrough PIO");

    // DMA data-out, and a non-data command
    a = make_pass(0, 1'b1, 6, 8'h06, 8'h35, 16'h0, 16'd20, 48'h1_3000, 8'h40, fresh_tag());
    b = make_pass(1, 1'b0, 3, 8'h04, 8'he7, 16'h0, 16'h0, 48'h0, 8'h00, fresh_tag());
    submit_pair(a, b);
    wait_all(30000, "passthrough DMA out");

    // DMA data-in of what was written, and CK_COND
    a = make_pass(0, 1'b1, 6, 8'h0e, 8'h25, 16'h0, 16'd20, 48'h1_3000, 8'h40, fresh_tag());
    b = make_pass(1, 1'b1, 3, 8'h24, 8'he5, 16'h0, 16'h0, 48'h0, 8'h00, fresh_tag());
    commands[b].reply_status = 8'h50;
    commands[b].reply_error = 8'h00;
    commands[b].reply_count = 16'h00ff;
    commands[b].reply_lba = 48'h00a1_b2c3_d4e5;
    commands[b].reply_device = 8'h4e;
    set_descriptor(b, 8'h50, 8'h00, 16'h00ff, 48'h00a1_b2c3_d4e5, 8'h4e);
    submit_pair(a, b);
    wait_all(30000, "passthrough DMA in");

    // unsupported protocols and transfer fields
    a = make_pass(0, 1'b1, 0, 8'h0e, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag());
    b = make_pass(1, 1'b0, 12, 8'h0e, 8'h60, 16'h0, 16'h8, 48'h0, 8'h40, fresh_tag());
    answer_locally(a);
    answer_locally(b);
    expect_check(a, 4'h5, 8'h24, 8'h00, DESC_ZERO);
    expect_check(b, 4'h5, 8'h24, 8'h00, DESC_ZERO);
    submit_pair(a, b);
    wait_all(10000, "passthrough protocols");
    a = make_pass(0, 1'b1, 4, 8'h0f, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag());
    b = make_pass(1, 1'b1, 4, 8'h1e, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag());
    answer_locally(a);
    answer_locally(b);
    expect_check(a, 4'h5, 8'h24, 8'h00, DESC_ZERO);
    expect_check(b, 4'h5, 8'h24, 8'h00, DESC_ZERO);
    submit_pair(a, b);
    wait_all(10000, "passthrough transfer fields");

    // drive errors: ABRT, and UNC on a DMA data-in
    a = make_pass(0, 1'b1, 3, 8'h04, 8'hea, 16'h0, 16'h0, 48'h0, 8'h40, fresh_tag());
    commands[a].reply_status = 8'h51;
    commands[a].reply_error = 8'h04;
    commands[a].reply_lba = 48'h12_3456;
    commands[a].reply_device = 8'h40;
    expect_ata_error(a, 8'h04, DESC_TASKFILE);
    set_descriptor(a, 8'h51, 8'h04, 16'h0, 48'h12_3456, 8'h40);
    b = make_pass(1, 1'b1, 6, 8'h0e, 8'h25, 16'h0, 16'h8, 48'h1_2000, 8'h40, fresh_tag());
    commands[b].reply_no_data = 1'b1;
    commands[b].reply_status = 8'h51;
    commands[b].reply_error = 8'h40;
    commands[b].reply_count = 16'h0008;
    commands[b].reply_lba = 48'h1_2003;
    commands[b].reply_device = 8'h40;
    expect_ata_error(b, 8'h40, DESC_TASKFILE);
    set_descriptor(b, 8'h51, 8'h40, 16'h0008, 48'h1_2003, 8'h40);
    submit_pair(a, b);
    wait_all(20000, "passthrough drive errors");

    // UNC after the data of a DMA data-in, whose data still waits for the host
    din_hold = 1'b1;
    a = make_pass(0, 1'b1, 6, 8'h0e, 8'h25, 16'h0, 16'h4, 48'h1_3000, 8'h40, fresh_tag());
    commands[a].reply_status = 8'h51;
    commands[a].reply_error = 8'h40;
    commands[a].reply_count = 16'h0004;
    commands[a].reply_lba = 48'h1_3002;
    commands[a].reply_device = 8'h40;
    expect_ata_error(a, 8'h40, DESC_TASKFILE);
    set_descriptor(a, 8'h51, 8'h40, 16'h0004, 48'h1_3002, 8'h40);
    submit(a);
    wait_received(a, 8000, "passthrough error behind data");
    while (nonq_state[0] != NONQ_IDLE || drive_fifo[0].size() > 0) @(posedge clk);
    wait_cycles(300);
    din_hold = 1'b0;
    wait_all(20000, "passthrough error behind data");

    // IDNF, and a PIO data-in of three blocks
    a = make_pass(0, 1'b0, 3, 8'h04, 8'he0, 16'h0, 16'h0, 48'h0, 8'h40, fresh_tag());
    commands[a].reply_status = 8'h51;
    commands[a].reply_error = 8'h10;
    commands[a].reply_lba = 48'h77;
    commands[a].reply_device = 8'h40;
    expect_ata_error(a, 8'h10, DESC_TASKFILE);
    set_descriptor(a, 8'h51, 8'h10, 16'h0, 48'h77, 8'h40);
    b = make_pass(1, 1'b0, 4, 8'h0e, 8'h20, 16'h0, 16'h3, 48'h02345, 8'h40, fresh_tag());
    submit_pair(a, b);
    submit(read_of(0, 64'h5100, 4));
    wait_all(30000, "passthrough last");
  endtask

  // ==========================================================================
  // Run: non-queued command behind queued reads
  // ==========================================================================

  task automatic test_nonqueued();
    int pass_id;
    int second_id;
    int behind [$];
    int burst [$];
    int largest;
    int start;
    random_traffic(10);
    iu_gap_percent = 0;

    // port 1 streams while port 0 drains its queue
    feed_blocks = 16;
    feed_depth = 6;
    feed_enable[1] = 1'b1;
    wait_cycles(2500);
    for (int i = 0; i < 4; i++) submit(make_rw(0, 1'b0, 1'b0, 64'h7_0000 + 64'(i * 64), 32'd16, 1'b0, fresh_tag()));
    pass_id = make_pass(0, 1'b1, 4, 8'h0e, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag());
    submit(pass_id);
    second_id = make_pass(0, 1'b1, 3, 8'h04, 8'he7, 16'h0, 16'h0, 48'h0, 8'h00, fresh_tag());
    expect_full(second_id);
    submit(second_id);
    for (int i = 0; i < 2; i++) begin
      behind.push_back(make_rw(0, 1'b0, 1'b0, 64'h7_1000 + 64'(i * 64), 32'd4, 1'b0, fresh_tag()));
      submit(behind[i]);
    end
    wait_cycles(300);
    window_request[1] = 1'b1;

    // back-to-back IUs while the pass-through waits
    for (int i = 0; i < 8; i++)
      burst.push_back(make_rw(i % 2, 1'b0, 1'b0, 64'h7_2000 + 64'(i * 64), 32'd4, 1'b0, fresh_tag()));
    iu_accept_cycles.delete();
    foreach (burst[i]) submit(burst[i]);
    start = cycle;
    while (iu_accept_cycles.size() < burst.size() && cycle - start < 2000) @(posedge clk);
    largest = 0;
    for (int i = 1; i < iu_accept_cycles.size(); i++)
      if (iu_accept_cycles[i] - iu_accept_cycles[i - 1] > largest) largest = iu_accept_cycles[i] - iu_accept_cycles[i - 1];
    if (iu_accept_cycles.size() < burst.size() || largest > 2)
      fail($sformatf("nonqueued: IUs accepted %0d cycles apart while a pass-through waits", largest));

    // port 1 never runs out of commands while port 0 holds the pass-through
    wait_received(pass_id, 40000, "nonqueued");
    window_open[1] = 1'b0;
    window_request[1] = 1'b0;
    $display("nonqueued: port 1 moved %0d media beats in %0d periods, %0d slots idle with commands waiting",
             window_beats[1], window_periods[1], window_idle[1]);
    if (window_periods[1] < 50) fail("nonqueued: the pass-through was issued before port 0 drained");
    if (window_idle[1] != 0) fail("nonqueued: port 1 idled with commands waiting while port 0 held a pass-through");
    if (!commands[second_id].done) fail("nonqueued: second non-queued command not answered at once");
    feed_enable[1] = 1'b0;
    wait_all(40000, "nonqueued");
  endtask

  // ==========================================================================
  // Run: full tables
  // ==========================================================================

  task automatic test_table_full();
    int ids [$];
    int full_id;
    int reuse_id;
    int other_id;
    random_traffic(15);

    // queue depth register of port 0
    mcu_write(8'h02, {18'h0, 6'(table_entries), 8'h06});
    mcu_read(8'h02, {18'h0, 6'(table_entries), 8'h06});
    wait_channel(4000, "table_full");
    queue_depth[0] = 6;
    drive_allow[0] = 0;
    for (int i = 0; i < 6; i++) begin
      ids.push_back(read_of(0, 64'hc000 + 64'(i * 16), 2));
      submit(ids[i]);
    end
    full_id = read_of(0, 64'hc100, 2);
    expect_full(full_id);
    submit(full_id);
    wait_done(full_id, 4000, "table_full depth");
    reuse_id = make_rw(1, 1'b0, 1'b0, 64'hc200, 32'd2, 1'b0, commands[full_id].tag);
    submit(reuse_id);
    wait_done(reuse_id, 8000, "table_full tag reuse");
    drive_allow[0] = -1;
    wait_all(30000, "table_full depth");
    mcu_write(8'h02, depth_word);
    mcu_read(8'h02, depth_word);
    wait_channel(4000, "table_full");
    queue_depth[0] = table_entries;

    // a full tag table on port 1 does not stall port 0
    drive_allow[1] = 0;
    for (int i = 0; i < table_entries; i++) submit(read_of(1, 64'hd000 + 64'(i * 16), 1));
    full_id = read_of(1, 64'hd400, 1);
    expect_full(full_id);
    submit(full_id);
    other_id = make_pass(1, 1'b1, 4, 8'h0e, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag());
    expect_full(other_id);
    submit(other_id);
    other_id = read_of(0, 64'hd800, 8);
    submit(other_id);
    wait_done(other_id, 20000, "table_full other port");
    wait_done(full_id, 20000, "table_full table");

    drive_allow[1] = -1;
    wait_all(60000, "table_full port 1");

    // the same on port 0
    drive_allow[0] = 0;
    for (int i = 0; i < table_entries; i++) submit(write_of(0, 64'he000 + 64'(i * 16), 1));
    full_id = read_of(0, 64'he400, 1);
    expect_full(full_id);
    submit(full_id);
    other_id = read_of(1, 64'he800, 8);
    submit(other_id);
    wait_done(other_id, 20000, "table_full other port");
    wait_done(full_id, 20000, "table_full table");
    drive_allow[0] = -1;
    wait_all(60000, "table_full port 0");

    // forwarded command list
    mcu_answer_hold = 1'b1;
    for (int i = 0; i < 4; i++) submit(make_forward(i % 2, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    full_id = make_forward(0, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00);
    expect_full(full_id);
    submit(full_id);
    wait_done(full_id, 8000, "table_full forwarded");
    mcu_answer_hold = 1'b0;
    wait_all(60000, "table_full");
  endtask

  // ==========================================================================
  // Run: NCQ error recovery
  // ==========================================================================

  task automatic test_ncq_error();
    int ids [$];
    int failed;
    int pass_id;
    int start;
    random_traffic(15);

    // Set Device Bits with ERR, log read with READ LOG DMA EXT
    drive_allow[0] = 0;
    ids.push_back(read_of(0, 64'h7000, 8));
    ids.push_back(write_of(0, 64'h7100, 8));
    ids.push_back(read_of(0, 64'h7200, 8));
    ids.push_back(read_of(0, 64'h7300, 8));
    for (int i = 0; i < table_entries - 8; i++)
      ids.push_back(make_rw(0, i % 3 == 1, i % 2 == 1, 64'h8000 + 64'(i * 16), 32'd4, 1'b0, fresh_tag()));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error");
    // the first read's completion travels in the Set Device Bits FIS that reports the error
    drive_sdb_hold[0] = 1'b1;
    drive_pick[0].push_back(ids[0]);
    drive_allow[0] = 1;
    start = cycle;
    while (commands[ids[0]].link_beats < total_beats(ids[0]) && cycle - start < 20000) @(posedge clk);
    failed = ids[1];
    inject_status[0] = 8'h41;
    inject_error[0] = 8'h40;
    inject_lba[0] = commands[failed].lba + 48'd5;
    inject_count[0] = 16'd8;
    inject_device[0] = 8'h40;
    log_hold[0] = 1'b1;
    inject_sdb_id[0] = failed;
    submit(read_of(1, 64'h7400, 8));
    wait_done(ids[0], 20000, "ncq_error first read");
    drive_sdb_hold[0] = 1'b0;
    start = cycle;
    while (error_state[0] != ERROR_LOG_READ && cycle - start < 8000) @(posedge clk);
    if (error_state[0] != ERROR_LOG_READ) fail("ncq_error: no log read after Set Device Bits with ERR");
    mcu_read(8'h03, 32'h0000_0007);
    wait_channel(4000, "ncq_error recovery flag");
    pass_id = make_pass(0, 1'b1, 4, 8'h0e, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag());
    submit(pass_id);
    submit(read_of(0, 64'h7480, 4));
    wait_cycles(200);
    if (commands[pass_id].received) fail("ncq_error: pass-through issued during NCQ error recovery");
    drive_allow[0] = -1;
    log_hold[0] = 1'b0;
    wait_all(30000, "ncq_error SDB");
    if (log_reads[0] != 1) fail($sformatf("ncq_error: %0d log reads", log_reads[0]));

    // issue resumes
    submit(read_of(0, 64'h7500, 8));
    submit(write_of(0, 64'h7600, 4));
    wait_all(30000, "ncq_error resume");
    mcu_read(8'h03, 32'h0000_0003);
    wait_channel(4000, "ncq_error recovery flag");

    // Register FIS with ERR, log read with READ LOG EXT
    mcu_write(8'h01, 32'h0000_0007);
    mcu_read(8'h01, 32'h0000_0007);
    wait_channel(4000, "ncq_error configuration");
    log_ext[0] = 1'b1;
    ids.delete();
    drive_allow[0] = 0;
    ids.push_back(read_of(0, 64'h7700, 4));
    ids.push_back(write_of(0, 64'h7800, 4));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error");
    failed = read_of(0, 64'h7900, 8);
    inject_status[0] = 8'h51;
    inject_error[0] = 8'h10;
    inject_lba[0] = commands[failed].lba;
    inject_count[0] = 16'd8;
    inject_register[0] = 1'b1;
    submit(failed);
    wait_all(30000, "ncq_error Register FIS");
    if (log_reads[0] != 2) fail($sformatf("ncq_error: %0d log reads", log_reads[0]));
    drive_allow[0] = -1;
    submit(read_of(0, 64'h7a00, 8));
    wait_all(20000, "ncq_error resume");
    mcu_write(8'h01, 32'h0000_0003);
    mcu_read(8'h01, 32'h0000_0003);
    wait_channel(4000, "ncq_error configuration");
    log_ext[0] = 1'b0;

    // port 1, an error that is neither UNC nor IDNF, log read with READ LOG EXT
    mcu_write(8'h01, 32'h0000_000b);
    mcu_read(8'h01, 32'h0000_000b);
    wait_channel(4000, "ncq_error configuration");
    log_ext[1] = 1'b1;
    ids.delete();
    drive_allow[1] = 0;
    ids.push_back(read_of(1, 64'h7b00, 4));
    ids.push_back(read_of(1, 64'h7c00, 4));
    ids.push_back(write_of(1, 64'h7d00, 4));
    for (int i = 0; i < table_entries - 4; i++)
      ids.push_back(make_rw(1, i % 4 == 2, i % 2 == 0, 64'h9000 + 64'(i * 16), 32'd2, 1'b0, fresh_tag()));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error");
    inject_status[1] = 8'h41;
    inject_error[1] = 8'h04;
    inject_lba[1] = commands[ids[1]].lba + 48'd2;
    inject_count[1] = 16'h0004;
    inject_device[1] = 8'h40;
    inject_sdb_id[1] = ids[1];
    wait_all(30000, "ncq_error port 1");
    mcu_write(8'h01, 32'h0000_0003);
    mcu_read(8'h01, 32'h0000_0003);
    wait_channel(4000, "ncq_error configuration");
    log_ext[1] = 1'b0;
    drive_allow[1] = -1;
    submit(write_of(1, 64'h7e00, 8));
    submit(read_of(1, 64'h7b00, 4));
    wait_all(20000, "ncq_error port 1 resume");

    // a log that names no outstanding command: every command is aborted, and each gets one status
    ids.delete();
    drive_allow[0] = 0;
    for (int i = 0; i < 5; i++) ids.push_back(make_rw(0, i == 2, 1'b0, 64'h7f00 + 64'(i * 16), 32'd4, 1'b0, fresh_tag()));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error");
    inject_status[0] = 8'h41;
    inject_error[0] = 8'h04;
    inject_free_tag[0] = 1'b1;
    wait_all(30000, "ncq_error log without a command");
    drive_allow[0] = -1;
    submit(read_of(0, 64'h7f00, 4));
    wait_all(20000, "ncq_error resume");

    // logs that name no outstanding command: NQ set, a tag whose status has left, a tag never issued
    for (int form = 0; form < 3; form++) begin
      int ended;
      ids.delete();
      drive_allow[0] = 0;
      for (int i = 0; i < 5; i++)
        ids.push_back(make_rw(0, i == 1, i == 3, 64'hb0_0000 + 64'(form * 256 + i * 16), 32'd4, 1'b0, fresh_tag()));
      foreach (ids[i]) submit(ids[i]);
      foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error unnamed");
      ended = ids[2];
      drive_pick[0].push_back(ended);
      drive_allow[0] = 1;
      wait_done(ended, 8000, "ncq_error unnamed");
      case (form)
        0: begin
          inject_nq[0] = 1'b1;
          inject_log_tag[0] = commands[ids[1]].ncq_tag;
        end
        1: inject_log_tag[0] = commands[ended].ncq_tag;
        default: begin
          inject_log_tag[0] = 31;
          foreach (ids[i]) if (commands[ids[i]].ncq_tag == 31) inject_log_tag[0] = 30;
        end
      endcase
      inject_status[0] = 8'h51;
      inject_error[0] = 8'h40;
      inject_lba[0] = commands[ids[1]].lba;
      inject_count[0] = 16'd4;
      inject_free_tag[0] = 1'b1;
      wait_all(30000, "ncq_error unnamed");
      inject_nq[0] = 1'b0;
      inject_log_tag[0] = -1;
      drive_allow[0] = -1;
      submit(read_of(0, 64'hb1_0000 + 64'(form * 64), 4));
      wait_all(20000, "ncq_error resume");
    end

    // every slot of port 0 in use, and the command on the highest NCQ tag fails
    ids.delete();
    drive_allow[0] = 0;
    for (int i = 0; i < table_entries; i++)
      ids.push_back(make_rw(0, i % 4 == 3, i % 2 == 0, 64'hc0_0000 + 64'(i * 16), 32'd2, 1'b0, fresh_tag()));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error highest tag");
    failed = ids[0];
    foreach (ids[i]) if (commands[ids[i]].ncq_tag > commands[failed].ncq_tag) failed = ids[i];
    $display("ncq_error: %0d commands on port 0, the failed one holds NCQ tag %0d", ids.size(),
             commands[failed].ncq_tag);
    inject_status[0] = 8'h51;
    inject_error[0] = 8'h10;
    inject_lba[0] = commands[failed].lba + 48'd1;
    inject_count[0] = 16'd2;
    inject_device[0] = 8'h40;
    inject_sdb_id[0] = failed;
    wait_all(30000, "ncq_error highest tag");
    drive_allow[0] = -1;
    submit(read_of(0, 64'hc1_0000, 4));
    wait_all(20000, "ncq_error resume");

    // Recovery while a write's first packets are requested and not yet delivered. The aborted write
    // ends only after those packets have been taken, and later writes of both ports still move.
    ids.delete();
    drive_allow[0] = 0;
    dout_hold = 1'b1;
    ids.push_back(write_of(0, 64'hc3_0000, 128));
    ids.push_back(read_of(0, 64'hc3_8000, 4));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error prefetch");
    start = cycle;
    while (commands[ids[0]].requested == 0 && cycle - start < 8000) @(posedge clk);
    if (commands[ids[0]].requested == 0) fail("ncq_error: the write asked for no data before the error");
    inject_status[0] = 8'h51;
    inject_error[0] = 8'h04;
    inject_lba[0] = commands[ids[1]].lba;
    inject_count[0] = 16'd4;
    inject_device[0] = 8'h40;
    inject_sdb_id[0] = ids[1];
    wait_done(ids[1], 20000, "ncq_error prefetch");
    wait_cycles(300);
    dout_hold = 1'b0;
    wait_all(30000, "ncq_error prefetch");
    drive_allow[0] = -1;
    submit(write_of(0, 64'hc3_c000, 16));
    submit(write_of(1, 64'hc3_c000, 16));
    wait_all(30000, "ncq_error writes after a dropped prefetch");

    // The last beat of a log page read with READ LOG EXT comes late, while a command waits to be
    // issued. The port issues nothing until the page is complete.
    for (int port = 0; port < 2; port++) begin
      int waiting_id;
      mcu_write(8'h01, port == 0 ? 32'h0000_0007 : 32'h0000_000b);
      mcu_read(8'h01, port == 0 ? 32'h0000_0007 : 32'h0000_000b);
      wait_channel(4000, "ncq_error configuration");
      log_ext[port] = 1'b1;
      log_tail_delay[port] = 300;
      ids.delete();
      drive_allow[port] = 0;
      ids.push_back(read_of(port, 64'hc4_0000 + 64'(port * 256), 4));
      ids.push_back(write_of(port, 64'hc4_1000 + 64'(port * 256), 4));
      foreach (ids[i]) submit(ids[i]);
      foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error late log beat");
      inject_status[port] = 8'h51;
      inject_error[port] = 8'h40;
      inject_lba[port] = commands[ids[0]].lba + 48'd1;
      inject_count[port] = 16'd4;
      inject_device[port] = 8'h40;
      inject_sdb_id[port] = ids[0];
      start = cycle;
      while (!log_pending[port] && cycle - start < 8000) @(posedge clk);
      if (!log_pending[port]) fail("ncq_error: no log page sent for the late log beat");
      waiting_id = read_of(port, 64'hc4_2000 + 64'(port * 256), 4);
      submit(waiting_id);
      drive_allow[port] = -1;
      wait_all(30000, "ncq_error late log beat");
      if (log_tail_delay[port] != 0) fail("ncq_error: the log page's last beat was never held back");
      log_ext[port] = 1'b0;
      log_tail_delay[port] = 0;
      mcu_write(8'h01, 32'h0000_0003);
      mcu_read(8'h01, 32'h0000_0003);
      wait_channel(4000, "ncq_error configuration");
    end

    // The log names each NCQ tag of each port in turn. The named command ends with the log's status,
    // and every command below it is aborted.
    for (int port = 0; port < 2; port++) begin
      int named [32];
      int covered;
      logic [7:0] errors [3];
      errors = '{8'h40, 8'h10, 8'h04};
      covered = 0;
      for (int i = 0; i < 32; i++) named[i] = 0;
      for (int slot = 0; slot < table_entries; slot++) begin
        ids.delete();
        drive_allow[port] = 0;
        for (int i = 0; i <= slot; i++)
          ids.push_back(make_rw(port, 1'b0, i % 2 == 0, 64'hd0_0000 + 64'(port * 4096 + slot * 64 + i * 2), 32'd1,
                                1'b0, fresh_tag()));
        foreach (ids[i]) submit(ids[i]);
        foreach (ids[i]) wait_received(ids[i], 8000, "ncq_error named tag");
        failed = ids[slot];
        foreach (ids[i]) if (commands[ids[i]].ncq_tag == slot) failed = ids[i];
        named[commands[failed].ncq_tag] = 1;
        inject_status[port] = 8'h51;
        inject_error[port] = errors[slot % 3];
        inject_lba[port] = commands[failed].lba;
        inject_count[port] = 16'd1;
        inject_device[port] = 8'h40;
        inject_sdb_id[port] = failed;
        wait_all(20000, "ncq_error named tag");
        drive_allow[port] = -1;
      end
      for (int i = 0; i < table_entries; i++) covered += named[i];
      $display("ncq_error: port %0d logs named %0d of %0d NCQ tags", port, covered, table_entries);
      if (covered != table_entries) fail($sformatf("ncq_error: port %0d logs named only %0d NCQ tags", port, covered));
    end
    submit(read_of(0, 64'hc2_0000, 4));
    submit(read_of(1, 64'hc2_0000, 4));
    wait_all(20000, "ncq_error resume");
  endtask

  // ==========================================================================
  // Run: write ended by recovery before its DMA Setup
  // ==========================================================================

  task automatic recovery_write_case(int port, logic segment_held);
    int id;
    int read_id;
    int start;
    int asked;
    int issued;

    // A read whose data the host holds back keeps segment 0 busy, so the write takes segment 1.
    read_id = -1;
    if (segment_held) begin
      din_hold = 1'b1;
      read_id = make_rw(port, 1'b0, 1'b0, 64'hd9_0000, 32'd8, 1'b0, fresh_tag());
      submit(read_id);
      start = cycle;
      while ((commands[read_id].link_beats < total_beats(read_id) || drive_outstanding[port] != 0) &&
             cycle - start < 8000) @(posedge clk);
      if (drive_outstanding[port] != 0) fail("recovery_write: the holding read never completed at its drive");
      wait_cycles(50);
    end

    // the write is answered and asks for its first packets, which the host holds back
    drive_allow[port] = 0;
    dout_hold = 1'b1;
    id = write_of(port, 64'hd8_0000, 64);
    submit(id);
    wait_received(id, 8000, "recovery_write");
    start = cycle;
    while (commands[id].requested == 0 && cycle - start < 8000) @(posedge clk);
    if (commands[id].requested == 0) fail("recovery_write: the write asked for no data before the error");
    issued = drive_commands[port];

    // Set Device Bits with ERR before the DMA Setup, and the log names the write
    inject_status[port] = 8'h51;
    inject_error[port] = 8'h40;
    inject_lba[port] = commands[id].lba + 48'd9;
    inject_count[port] = 16'd64;
    inject_device[port] = 8'h40;
    inject_sdb_id[port] = id;
    start = cycle;
    while ((inject_sdb_id[port] >= 0 || error_state[port] != ERROR_NONE) && cycle - start < 8000) @(posedge clk);
    if (error_state[port] != ERROR_NONE) fail("recovery_write: NCQ error recovery never ended");

    // no status while the requested packets are held back
    wait_cycles(500);
    asked = commands[id].requested;
    if (commands[id].done) fail("recovery_write: Sense IU left before the requested packets were taken");
    dout_hold = 1'b0;
    wait_done(id, 20000, "recovery_write");
    if (commands[id].taken_packets != asked)
      fail($sformatf("recovery_write: %0d of %0d requested packets taken before the Sense IU",
                     commands[id].taken_packets, asked));
    if (commands[id].requested != asked)
      fail($sformatf("recovery_write: %0d more packets asked for after the error", commands[id].requested - asked));

    // Only the log read follows the write's Register FIS, and no data of the write reaches the drive.
    if (drive_commands[port] != issued + 1)
      fail($sformatf("recovery_write: %0d commands at the drive after the error, expected the log read only",
                     drive_commands[port] - issued));
    if (commands[id].link_beats != 0)
      fail($sformatf("recovery_write: %0d data beats of the failed write reached the drive", commands[id].link_beats));

    // The read had completed at its drive before the error, so it ends with GOOD after its data.
    if (segment_held) begin
      din_hold = 1'b0;
      wait_done(read_id, 20000, "recovery_write held read");
    end
    drive_allow[port] = -1;
    wait_all(20000, "recovery_write");
  endtask

  task automatic test_recovery_write();
    random_traffic(0);
    recovery_write_case(0, 1'b0);
    recovery_write_case(1, 1'b0);
    recovery_write_case(1, 1'b1);
  endtask

  // ==========================================================================
  // Run: microcontroller channel and its reset
  // ==========================================================================

  // The microcontroller's ERDY for a first answer is held at the pins while a second answer waits
  // behind its data, and the drive of port 0 holds the DMA Setup and Data FIS of a one-block read.
  // The ERDY is taken erdy_at cycles and the read's FISes are let go read_at cycles after the start.
  // Gives the cycles of the second answer's and the read's ERDYs, counted from the start.
  task automatic erdy_turn(int erdy_at, int read_at, output int answer_cycle, output int read_cycle);
    int first_id, second_id, read_id;
    int start, base;
    first_id = make_forward(0, cdb_inquiry(16), fresh_tag(), 16, 8'h00, 4'h0, 8'h00, 8'h00);
    second_id = make_forward(1, cdb_inquiry(16), fresh_tag(), 16, 8'h00, 4'h0, 8'h00, 8'h00);
    read_id = make_rw(0, 1'b0, 1'b0, 64'hf400, 32'd1, 1'b0, fresh_tag());
    answer_cycle = -1;
    read_cycle = -1;

    // the read reaches its drive, and the drive's FISes to the bridge are then held
    submit(read_id);
    wait_received(read_id, 4000, "mcu ERDY turn");
    start = cycle;
    while ((drive_fifo[0].size() > 0 || drive_rx_valid[0]) && cycle - start < 4000) @(posedge clk);
    @(negedge clk);
    drive_rx_gap[0] = 100;
    erdy_hold = 1'b1;

    // the second answer crosses the channel while the first one's ERDY waits at the pins
    commands[first_id].hold_answer = 1'b1;
    commands[second_id].hold_answer = 1'b1;
    submit(first_id);
    submit(second_id);
    start = cycle;
    while (!(commands[first_id].mcu_seen && commands[second_id].mcu_seen) && cycle - start < 6000) @(posedge clk);
    commands[first_id].hold_answer = 1'b0;
    while (!usb_erdy_valid && cycle - start < 8000) @(posedge clk);
    commands[second_id].hold_answer = 1'b0;
    while (!(mcu_answer_id.size() == 0 && mcu_out.size() == 0 && drive_fifo[0].size() == 69) && cycle - start < 10000)
      @(posedge clk);
    wait_cycles(40);
    if (!usb_erdy_valid || usb_erdy_stream != commands[first_id].tag || drive_fifo[0].size() != 69) begin
      fail("mcu: the ERDY turn never reached its start");
      erdy_hold = 1'b0;
      drive_rx_gap[0] = 0;
      wait_all(20000, "mcu ERDY turn");
      return;
    end

    // release both at the chosen cycles
    erdy_seen_cycle.delete();
    erdy_seen_stream.delete();
    erdy_record = 1'b1;
    @(negedge clk);
    base = cycle;
    for (int step = 0; step <= erdy_at || step <= read_at; step++) begin
      if (step == erdy_at) erdy_hold = 1'b0;
      if (step == read_at) drive_rx_gap[0] = 0;
      @(negedge clk);
    end
    wait_all(20000, "mcu ERDY turn");
    erdy_record = 1'b0;
    foreach (erdy_seen_stream[i]) begin
      if (erdy_seen_stream[i] == commands[second_id].tag) answer_cycle = erdy_seen_cycle[i] - base;
      if (erdy_seen_stream[i] == commands[read_id].tag) read_cycle = erdy_seen_cycle[i] - base;
    end
    if (erdy_seen_stream.size() != 3 || erdy_seen_stream[0] != commands[first_id].tag)
      fail($sformatf("mcu: %0d ERDYs in the ERDY turn, the first for stream %h", erdy_seen_stream.size(),
                     erdy_seen_stream.size() > 0 ? erdy_seen_stream[0] : 16'hffff));
  endtask

  task automatic test_mcu();
    logic [31:0] words [$];
    int ids [$];
    int lost [$];
    int start;
    int taken;
    random_traffic(15);

    // reset values
    mcu_read(8'h00, 32'h5341_544c);
    mcu_read(8'h01, 32'h0000_0003);
    mcu_read(8'h02, depth_word);
    mcu_read(8'h03, 32'h0000_0003);
    mcu_read(8'h04, 32'h0);
    mcu_read(8'hff, 32'h0);
    wait_channel(6000, "mcu reset values");

    // writes, read-only and unknown addresses
    mcu_write(8'h00, 32'h0);
    mcu_write(8'h03, 32'h0);
    mcu_write(8'h40, 32'hdead_beef);
    mcu_write(8'h02, 32'h0000_0c05);
    mcu_write(8'h01, 32'h0000_0001);
    mcu_read(8'h00, 32'h5341_544c);
    mcu_read(8'h03, 32'h0000_0003);
    mcu_read(8'h40, 32'h0);
    mcu_read(8'h02, 32'h0000_0c05);
    mcu_read(8'h01, 32'h0000_0001);
    wait_channel(6000, "mcu writes");
    queue_depth = '{5, 12};

    // a disabled port answers NOT READY
    ids.push_back(read_of(1, 64'he000, 4));
    expect_not_ready(ids[0]);
    submit(ids[0]);
    submit(read_of(0, 64'he100, 4));
    wait_all(20000, "mcu disabled port");
    mcu_write(8'h01, 32'h0000_0003);
    mcu_write(8'h02, depth_word);
    mcu_read(8'h01, 32'h0000_0003);
    mcu_read(8'h02, depth_word);
    wait_channel(6000, "mcu restore");
    queue_depth = '{table_entries, table_entries};
    submit(read_of(1, 64'he000, 4));

    // forwarded commands with and without data
    submit(make_forward(0, cdb_inquiry(96), fresh_tag(), 96, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(make_forward(1, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(make_forward(0, 128'h03, fresh_tag(), 0, 8'h02, 4'h6, 8'h28, 8'h00));
    submit(make_forward(1, put_be(128'h55, 7, 2, 64'd24), fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(30000, "mcu forwarded");
    submit(make_forward(7, cdb_rw10(1'b0, 1'b0, 32'h10, 16'h2), fresh_tag(), 1024, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(make_forward(5, 128'h1a, fresh_tag(), 0, 8'h08, 4'h0, 8'h00, 8'h00));
    wait_all(30000, "mcu forwarded");

    // A one-beat answer waits while the last beat of a read packet stays in the egress with
    // usb_din_ready low. Its Sense IU must not pass its own data beat.
    for (int port = 0; port < 2; port++) begin
      int forward_id;
      int read_id;
      forward_id = make_forward(port, cdb_inquiry(16), fresh_tag(), 16, 8'h00, 4'h0, 8'h00, 8'h00);
      commands[forward_id].hold_answer = 1'b1;
      submit(forward_id);
      read_id = make_rw(port, 1'b0, 1'b0, 64'he400 + 64'(port * 64), 32'd1, 1'b0, fresh_tag());
      din_stop_id = read_id;
      din_stop_bytes = 512 - 16;
      submit(read_id);
      start = cycle;
      while (!din_hold && cycle - start < 8000) @(posedge clk);
      if (!din_hold) fail("mcu: the read packet never reached its last beat");
      commands[forward_id].hold_answer = 1'b0;
      wait_cycles(400);
      din_stop_id = -1;
      din_hold = 1'b0;
      wait_all(20000, "mcu answer behind a held read packet");
    end

    // answers that wait for the status pipe keep their own status and sense
    sts_hold = 1'b1;
    submit(make_forward(0, 128'h03, fresh_tag(), 0, 8'h02, 4'h5, 8'h24, 8'h00));
    submit(make_forward(1, cdb_inquiry(64), fresh_tag(), 64, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(make_forward(2, 128'h1b, fresh_tag(), 0, 8'h08, 4'h0, 8'h00, 8'h00));
    submit(make_forward(3, 128'h03, fresh_tag(), 0, 8'h02, 4'h6, 8'h29, 8'h01));
    wait_cycles(1500);
    sts_hold = 1'b0;
    wait_all(30000, "mcu answers behind the status pipe");

    // transmit FIFO full while the microcontroller takes nothing
    mcu_tx_hold = 1'b1;
    for (int i = 0; i < 4; i++) submit(make_forward(i % 3, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    for (int i = 0; i < 6; i++) mcu_read(8'h00, 32'h5341_544c);
    wait_cycles(1500);
    mcu_tx_hold = 1'b0;
    wait_channel(8000, "mcu transmit FIFO full");
    wait_all(20000, "mcu transmit FIFO full");

    // receive FIFO full behind a 1 KB answer whose data cannot leave
    din_hold = 1'b1;
    submit(make_forward(1, cdb_inquiry(1024), fresh_tag(), 1024, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(make_forward(0, cdb_inquiry(512), fresh_tag(), 512, 8'h02, 4'h5, 8'h20, 8'h00));
    wait_cycles(300);
    mcu_write(8'h02, 32'h0000_0707);
    mcu_read(8'h02, 32'h0000_0707);
    wait_cycles(1500);
    din_hold = 1'b0;
    wait_channel(8000, "mcu receive FIFO full");
    wait_all(20000, "mcu receive FIFO full");
    mcu_write(8'h02, depth_word);
    mcu_read(8'h02, depth_word);

    // packets of unknown type, unknown tag or wrong length are dropped
    words = '{32'h7f00_0000, 32'h0};
    mcu_send(words);
    words = '{32'h0300_7777, 32'h0, 32'h0};
    mcu_send(words);
    words = '{32'h0100_0002, 32'h0000_0101, 32'h0};
    mcu_send(words);
    words = '{32'h0200_0000, 32'h0};
    mcu_send(words);
    mcu_read(8'h02, depth_word);
    mcu_read(8'h00, 32'h5341_544c);
    wait_channel(6000, "mcu malformed packets");
    wait_cycles(200);

    // Responses of the wrong length for a forwarded command are dropped, and the command ends with
    // the status of the well-formed response that follows.
    begin
      int          forward_id;
      logic [31:0] header;
      logic [31:0] status;
      forward_id = make_forward(1, 128'h1d, fresh_tag(), 0, 8'h02, 4'h4, 8'h44, 8'h00);
      commands[forward_id].hold_answer = 1'b1;
      submit(forward_id);
      start = cycle;
      while (!commands[forward_id].mcu_seen && cycle - start < 6000) @(posedge clk);
      header = {8'h03, 8'h00, commands[forward_id].tag};
      status = 32'h0000_0000;
      words = '{header, status};
      mcu_send(words);
      words = '{header, status, 32'd20};
      mcu_send(words);
      words = '{header, status, 32'd2048, 32'h0};
      mcu_send(words);
      words = '{header, status, 32'd0, 32'h1234_5678};
      mcu_send(words);
      words = '{header, status, 32'd32};
      mcu_send(words);
      mcu_read(8'h00, 32'h5341_544c);
      wait_channel(6000, "mcu responses of the wrong length");
      wait_cycles(100);
      if (commands[forward_id].done) fail("mcu: a response of the wrong length ended its command");
      commands[forward_id].hold_answer = 1'b0;
      wait_all(20000, "mcu responses of the wrong length");
    end

    // a channel reset while forwarded commands wait behind a full transmit FIFO
    mcu_tx_hold = 1'b1;
    for (int i = 0; i < 4; i++) submit(make_forward(i % 2, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    start = cycle;
    while (!mcu_tx_valid && cycle - start < 6000) @(posedge clk);
    wait_cycles(200);
    @(negedge mcu_clk);
    mcu_rst_n = 1'b0;
    mcu_model_reset();
    repeat (8) @(posedge mcu_clk);
    @(negedge mcu_clk);
    mcu_rst_n = 1'b1;
    wait_all(20000, "mcu reset behind a full transmit FIFO");
    mcu_read(8'h00, 32'h5341_544c);
    wait_channel(6000, "mcu reset behind a full transmit FIFO");

    // channel reset with a command forwarded, a packet in each FIFO and core traffic
    mcu_write(8'h02, 32'h0000_0e0e);
    mcu_read(8'h02, 32'h0000_0e0e);
    wait_channel(6000, "mcu before reset");
    queue_depth = '{14, 14};
    for (int i = 0; i < 6; i++) begin
      submit(read_of(i % 2, 64'hf000 + 64'(i * 64), 8));
      submit(write_of(i % 2, 64'hf800 + 64'(i * 64), 8));
    end
    lost.push_back(make_forward(0, cdb_inquiry(64), fresh_tag(), 64, 8'h00, 4'h0, 8'h00, 8'h00));
    lost.push_back(make_forward(1, cdb_inquiry(1024), fresh_tag(), 1024, 8'h00, 4'h0, 8'h00, 8'h00));
    foreach (lost[i]) begin
      commands[lost[i]].hold_answer = 1'b1;
      submit(lost[i]);
      start = cycle;
      while (!commands[lost[i]].mcu_seen && cycle - start < 6000) @(posedge clk);
    end

    // a forwarded command waits in the transmit FIFO
    mcu_tx_hold = 1'b1;
    lost.push_back(make_forward(0, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(lost[2]);
    start = cycle;
    while (!mcu_tx_valid && cycle - start < 6000) @(posedge clk);
    if (!mcu_tx_valid) fail("mcu: no packet waits in the transmit FIFO before the channel reset");
    wait_cycles(20);

    // reset while a 1 KB answer crosses the receive FIFO
    taken = mcu_words_taken;
    commands[lost[1]].hold_answer = 1'b0;
    start = cycle;
    while (!(mcu_words_taken >= taken + 60 && din_open && din_stream_open == commands[lost[1]].tag &&
             commands[lost[1]].moved >= 160) && cycle - start < 6000) @(posedge clk);
    if (!(din_open && din_stream_open == commands[lost[1]].tag))
      fail("mcu: the channel reset did not come inside the answer's data-in packet");
    @(negedge mcu_clk);
    mcu_rst_n = 1'b0;
    if (trace) $display("trace %0d: channel reset", cycle);
    mcu_model_reset();

    // a command forwarded during the reset is lost as well
    lost.push_back(make_forward(0, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
    expect_check(lost[3], 4'hb, 8'h29, 8'h00, DESC_ZERO);
    submit(lost[3]);
    repeat (30) @(posedge mcu_clk);

    // the first word after the release is taken as soon as ready rises
    @(negedge mcu_clk);
    mcu_rst_n = 1'b1;
    mcu_read(8'h02, 32'h0000_0e0e);
    wait_channel(6000, "mcu after reset");
    if (mcu_ready_rise < 0 || mcu_first_take != mcu_ready_rise)
      fail($sformatf("mcu: first word taken in channel cycle %0d, ready rose in %0d", mcu_first_take, mcu_ready_rise));
    if (mcu_ready_rise - mcu_release_cycle > 40)
      fail($sformatf("mcu: mcu_rx_ready rose %0d channel cycles after the release", mcu_ready_rise - mcu_release_cycle));
    submit(make_forward(0, cdb_inquiry(32), fresh_tag(), 32, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(40000, "mcu after reset");
    mcu_write(8'h02, depth_word);
    mcu_read(8'h02, depth_word);
    wait_channel(6000, "mcu end");
    queue_depth = '{table_entries, table_entries};

    // a channel reset across a single edge
    @(negedge mcu_clk);
    mcu_rst_n = 1'b0;
    mcu_model_reset();
    @(negedge mcu_clk);
    mcu_rst_n = 1'b1;
    mcu_read(8'h00, 32'h5341_544c);
    wait_channel(6000, "mcu after a one-edge reset");
    submit(make_forward(1, cdb_inquiry(16), fresh_tag(), 16, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(20000, "mcu after a one-edge reset");

    // a channel reset of 4 ns across one mcu_clk edge
    @(posedge mcu_clk);
    #12.0;
    mcu_rst_n = 1'b0;
    mcu_model_reset();
    #4.0;
    mcu_rst_n = 1'b1;
    mcu_read(8'h02, depth_word);
    mcu_read(8'h00, 32'h5341_544c);
    wait_channel(6000, "mcu after a short reset");
    submit(make_forward(0, cdb_inquiry(32), fresh_tag(), 32, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(20000, "mcu after a short reset");

    // A port's data-in announcement and the microcontroller's next answer reach the ERDY arbiter in
    // one cycle, just after the microcontroller's own ERDY. Round robin gives the port the turn. The
    // first pass measures when each request arrives alone, and the second makes them meet.
    begin
      int answer_alone, read_alone, answer_cycle, read_cycle;
      int erdy_at, read_at, meet;
      random_traffic(0);
      erdy_turn(0, 1, answer_alone, read_alone);
      if (answer_alone < 0 || read_alone <= answer_alone) begin
        fail($sformatf("mcu: ERDY turn measured at cycles %0d and %0d", answer_alone, read_alone));
      end else begin
        read_alone = read_alone - 1;
        meet = read_alone > answer_alone ? read_alone : answer_alone;
        erdy_at = meet - answer_alone;
        read_at = meet - read_alone;
        erdy_turn(erdy_at, read_at, answer_cycle, read_cycle);
        $display("mcu: ERDY turn, requests %0d and %0d cycles after release, met at %0d: read at %0d, answer at %0d",
                 answer_alone, read_alone, meet, read_cycle, answer_cycle);
        if (read_cycle != meet || answer_cycle <= read_cycle)
          fail($sformatf("mcu: the read's ERDY came at cycle %0d and the answer's at %0d, expected the read's first at %0d",
                         read_cycle, answer_cycle, meet));
      end
    end

    // Channel reset release on an idle channel, first in functional mode and then in test mode. In
    // test mode mcu_rst_n bypasses its synchronizer, so the channel leaves reset two mcu_clk edges
    // sooner and the FIFO clear ends exactly two edges sooner. The two resets follow each other
    // closely, so both see the same phase between the clocks.
    begin
      int ready_edges [2];
      wait_all(20000, "mcu before the release timing");
      wait_channel(6000, "mcu before the release timing");
      for (int mode = 0; mode < 2; mode++) begin
        int released;
        @(negedge mcu_clk);
        test_mode = 1'(mode);
        mcu_rst_n = 1'b0;
        mcu_model_reset();
        repeat (8) @(posedge mcu_clk);
        @(negedge mcu_clk);
        mcu_rst_n = 1'b1;
        released = mcu_cycle;
        start = cycle;
        while (mcu_ready_rise < 0 && cycle - start < 2000) @(posedge clk);
        ready_edges[mode] = mcu_ready_rise < 0 ? -1 : mcu_ready_rise - released;
        @(negedge clk);
        test_mode = 1'b0;
        mcu_read(8'h00, 32'h5341_544c);
        wait_channel(6000, "mcu release timing");
      end
      $display("mcu: mcu_rx_ready seen high %0d channel edges after the release, %0d in test mode",
               ready_edges[0], ready_edges[1]);
      if (ready_edges[0] < 0 || ready_edges[1] < 0)
        fail("mcu: mcu_rx_ready never rose after a channel reset in the release timing");
      else if (ready_edges[0] - ready_edges[1] != 2)
        fail($sformatf("mcu: mcu_rx_ready rose %0d channel edges after the release and %0d in test mode, expected two apart",
                       ready_edges[0], ready_edges[1]));
    end
  endtask

  // ==========================================================================
  // Run: core reset in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    int write_id, read_id, check_id, partial_id, first_id;
    int start;
    int srst_before [2];
    random_traffic(10);

    // a register value that the reset must clear
    mcu_write(8'h02, 32'h0000_0e0e);
    mcu_read(8'h02, 32'h0000_0e0e);
    wait_channel(6000, "core_reset");
    queue_depth = '{14, 14};

    // a Data FIS each way, a status IU and a data-in packet half taken
    drive_tx_stall[0] = 90;
    write_id = make_rw(0, 1'b1, 1'b0, 64'h5000, 32'd8, 1'b0, fresh_tag());
    submit(write_id);
    start = cycle;
    while (!(commands[write_id].requested == 4 && commands[write_id].taken_packets == 4) && cycle - start < 8000)
      @(posedge clk);
    din_pause = 1'b1;
    sts_pause = 1'b1;
    read_id = make_rw(1, 1'b0, 1'b0, 64'h6000, 32'd32, 1'b0, fresh_tag());
    submit(read_id);
    check_id = make_rw(0, 1'b0, 1'b1, 64'h1_0000_0000_0000, 32'd8, 1'b0, fresh_tag());
    submit(check_id);
    partial_id = make_rw(1, 1'b0, 1'b0, 64'h6800, 32'd8, 1'b0, fresh_tag());
    push_beat(iu_header(commands[partial_id].tag, 1), commands[partial_id].tag, 1'b0);
    start = cycle;
    while (!(receive_sink[0] == SINK_NCQ && receive_count[0] > 16 && commands[read_id].link_beats > 64 &&
             drive_fifo_sent[1] > 0 && sts_count == 1 && din_open && iu_data.size() == 0) && cycle - start < 20000)
      @(posedge clk);
    if (cycle - start >= 20000) fail("core_reset: traffic never reached the state wanted for the reset");

    // reset, with the IU's second beat offered throughout
    srst_before = '{srst_count[0], srst_count[1]};
    @(negedge clk);
    rst_n = 1'b0;
    host_core_reset();
    commands[partial_id].lost = 1'b1;
    push_beat(command_cdb[partial_id], commands[partial_id].tag, 1'b1);
    iu_accept_cycles.delete();
    wait_cycles(24);
    drive_tx_stall[0] = 10;
    @(negedge clk);
    rst_n = 1'b1;
    first_id = make_rw(0, 1'b0, 1'b0, 64'h5800, 32'd8, 1'b0, fresh_tag());
    submit(first_id);
    wait_all(20000, "core_reset first command");
    if (srst_count[0] != srst_before[0] + 1 || srst_count[1] != srst_before[1] + 1)
      fail("core_reset: no SRST sequence on both ports after the release");
    if (iu_accept_cycles.size() == 0 || iu_accept_cycles[0] != cmd_ready_cycle)
      fail("core_reset: the beat offered across the reset was not taken when usb_cmd_ready rose");

    // the channel and the ports work, and the registers are back at their reset values
    mcu_read(8'h02, depth_word);
    mcu_read(8'h00, 32'h5341_544c);
    wait_channel(6000, "core_reset channel");
    queue_depth = '{table_entries, table_entries};
    submit(read_of(0, 64'h5000, 8));
    submit(write_of(1, 64'h6000, 8));
    submit(read_of(1, 64'h6100, 8));
    submit(make_forward(2, cdb_inquiry(48), fresh_tag(), 48, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(30000, "core_reset traffic");

    // a reset across a single clock edge
    srst_before = '{srst_count[0], srst_count[1]};
    @(negedge clk);
    rst_n = 1'b0;
    host_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    submit(read_of(0, 64'h5100, 4));
    submit(write_of(1, 64'h6300, 4));
    wait_all(20000, "core_reset after a one-edge reset");
    if (srst_count[0] != srst_before[0] + 1 || srst_count[1] != srst_before[1] + 1)
      fail("core_reset: no SRST sequence on both ports after a one-edge reset");

    // A one-edge reset, shorter than a channel clock period, just after a configuration write was taken
    // into the receive FIFO. The write is lost or undone, and never read again as a stale word.
    mcu_write(8'h02, 32'h0000_0909);
    while (mcu_out.size() > 0) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    host_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_link_up("core_reset one-edge reset");
    mcu_read(8'h02, depth_word);
    mcu_read(8'h00, 32'h5341_544c);
    wait_channel(6000, "core_reset stale channel words");
    submit(make_forward(1, cdb_inquiry(32), fresh_tag(), 32, 8'h00, 4'h0, 8'h00, 8'h00));
    wait_all(20000, "core_reset channel after a one-edge reset");

    // A core reset while a forwarded command is half taken on mcu_tx_ and a configuration write is
    // half sent on mcu_rx_. Its value word would read as a write to register 01h if taken as a header.
    mcu_tx_stop_words = 3;
    first_id = make_forward(0, 128'h1a, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00);
    submit(first_id);
    start = cycle;
    while (!mcu_tx_hold && cycle - start < 6000) @(posedge clk);
    if (!mcu_tx_hold) fail("core_reset: the forwarded command never reached the channel");
    mcu_rx_pause = 1'b1;
    mcu_write(8'h02, 32'h0100_0001);
    start = cycle;
    while (mcu_out_partial == 0 && cycle - start < 6000) @(posedge clk);
    if (mcu_out_partial == 0) fail("core_reset: the configuration write never started");
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b0;
    host_core_reset();
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_link_up("core_reset half packets");
    mcu_rx_pause = 1'b0;
    mcu_tx_stop_words = 0;
    mcu_tx_hold = 1'b0;
    mcu_read(8'h01, 32'h0000_0003);
    mcu_read(8'h02, depth_word);
    wait_channel(6000, "core_reset half packets");
    submit(make_forward(0, cdb_inquiry(48), fresh_tag(), 48, 8'h00, 4'h0, 8'h00, 8'h00));
    submit(read_of(0, 64'h5200, 4));
    wait_all(20000, "core_reset after half packets");

    // a data-out packet cut by the reset is dropped and flagged in register 03h
    dout_gap_percent = 80;
    write_id = make_rw(1, 1'b1, 1'b0, 64'h6400, 32'd32, 1'b0, fresh_tag());
    submit(write_id);
    start = cycle;
    while (!(dout_current == write_id && dout_packet_beat >= 8) && cycle - start < 20000) @(posedge clk);
    if (cycle - start >= 20000) fail("core_reset: no data-out packet in progress for the reset");
    @(negedge clk);
    rst_n = 1'b0;
    host_core_reset();
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (dout_current >= 0 && cycle - start < 20000) @(posedge clk);
    dout_gap_percent = 10;
    mcu_read(8'h03, 32'h0000_0013);
    mcu_read(8'h03, 32'h0000_0003);
    wait_channel(6000, "core_reset dropped data-out");
    submit(write_of(1, 64'h6500, 8));
    wait_all(20000, "core_reset after a cut data-out packet");

    // A core reset in test mode, where rst_n bypasses its synchronizer. test_mode falls only once the
    // link is up and both synchronizers are full, so the switch back cannot pulse the logic's reset.
    @(negedge clk);
    test_mode = 1'b1;
    srst_before = '{srst_count[0], srst_count[1]};
    @(negedge clk);
    rst_n = 1'b0;
    host_core_reset();
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    wait_link_up("core_reset in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    submit(read_of(0, 64'h5300, 4));
    submit(write_of(1, 64'h6600, 4));
    wait_all(20000, "core_reset after a reset in test mode");
    if (srst_count[0] != srst_before[0] + 1 || srst_count[1] != srst_before[1] + 1)
      fail("core_reset: no SRST sequence on both ports after a reset in test mode");
    mcu_read(8'h02, depth_word);
    wait_channel(6000, "core_reset after a reset in test mode");

    // a port whose drive never answers
    drive_absent[1] = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    host_core_reset();
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (cmd_ready_cycle < 0 && cycle - start < 70000) @(posedge clk);
    if (cmd_ready_cycle < 0) fail("core_reset: usb_cmd_ready stays low with one drive missing");
    first_id = read_of(1, 64'h6200, 4);
    expect_not_ready(first_id);
    submit(first_id);
    submit(read_of(0, 64'h5000, 8));
    wait_all(20000, "core_reset without a drive");
    mcu_read(8'h03, 32'h0000_0001);
    wait_channel(6000, "core_reset drive flags");
  endtask

  // ==========================================================================
  // Run: segment use
  // ==========================================================================

  task automatic test_segments();
    int ids [$];
    random_traffic(10);
    drive_reorder = '{1, 1};
    drive_lookahead[0] = 1;
    drive_in_order[0] = 1'b1;

    // writes A and B, then read C, served first
    drive_allow[0] = 0;
    ids.push_back(make_rw(0, 1'b1, 1'b0, 64'ha000, 32'd8, 1'b0, fresh_tag()));
    ids.push_back(make_rw(0, 1'b1, 1'b0, 64'ha100, 32'd8, 1'b0, fresh_tag()));
    ids.push_back(make_rw(0, 1'b0, 1'b0, 64'ha200, 32'd8, 1'b0, fresh_tag()));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "segments");
    wait_cycles(200);
    drive_pick[0] = '{ids[2], ids[0], ids[1]};
    drive_allow[0] = -1;
    wait_all(30000, "segments read first");

    // a 64 KB write, with a second write's DMA Setup first
    ids.delete();
    drive_allow[0] = 0;
    ids.push_back(make_rw(0, 1'b1, 1'b1, 64'hb000, 32'd128, 1'b0, fresh_tag()));
    ids.push_back(make_rw(0, 1'b1, 1'b0, 64'hc000, 32'd16, 1'b0, fresh_tag()));
    foreach (ids[i]) submit(ids[i]);
    foreach (ids[i]) wait_received(ids[i], 8000, "segments");
    wait_cycles(400);
    drive_pick[0] = '{ids[1], ids[0]};
    drive_allow[0] = -1;
    submit(read_of(1, 64'hb000, 16));
    wait_all(60000, "segments long write");

    // read both back
    submit(make_rw(0, 1'b0, 1'b1, 64'hb000, 32'd128, 1'b0, fresh_tag()));
    submit(make_rw(0, 1'b0, 1'b0, 64'hc000, 32'd16, 1'b0, fresh_tag()));
    wait_all(60000, "segments read back");

    // both segments of port 1 busy at full rate in both directions
    random_traffic(0);
    drive_reorder = '{4, 4};
    for (int i = 0; i < 4; i++) begin
      submit(make_rw(1, 1'b0, 1'b0, 64'hd000 + 64'(i * 64), 32'd32, 1'b0, fresh_tag()));
      submit(make_rw(1, 1'b1, 1'b1, 64'he000 + 64'(i * 64), 32'd16, 1'b0, fresh_tag()));
    end
    wait_all(60000, "segments port 1 both ways");

    // Host write data enters each port in turn while its drive streams read data into the other
    // segment and the host reads it back, so all three meet on that port's banks.
    for (int port = 0; port < 2; port++) begin
      drive_lookahead[port] = 1;
      drive_in_order[port] = 1'b1;
      for (int round = 0; round < 4; round++) begin
        int read_id;
        int start;

        // An UNMAP list of three beats moves the host write beats to the other skid entries, so the
        // last two rounds see each bank pair written from both entries.
        if (round == 2) begin
          logic [47:0] lbas [8];
          int counts [8];
          for (int i = 0; i < 8; i++) begin
            lbas[i] = 48'h62_0000 + 48'(i * 4096);
            counts[i] = 16 + i;
          end
          submit(make_unmap(port, fresh_tag(), 2, lbas, counts, 1'b0));
          wait_all(20000, "segments odd list");
        end
        din_stall_percent = 10 * round;
        read_id = make_rw(port, 1'b0, 1'b0, 64'h60_0000 + 64'(round * 256), 32'd32, 1'b0, fresh_tag());
        submit(read_id);
        start = cycle;
        while (commands[read_id].link_beats < 40 + 16 * round && cycle - start < 20000) @(posedge clk);
        if (commands[read_id].link_beats < 40 + 16 * round)
          fail($sformatf("port %0d: bank conflict read never reached its write point", port));
        submit(make_rw(port, 1'b1, round % 2 == 1, 64'h61_0000 + 64'(round * 256), 32'(8 + 2 * round), 1'b0,
                       fresh_tag()));
        wait_all(40000, "segments bank conflicts");
      end
    end
    drive_lookahead[1] = 2;
    drive_in_order[1] = 1'b0;
    din_stall_percent = 0;

    // random commands on both ports under bursts of back-pressure
    random_traffic(10);
    drive_reorder = '{4, 4};
    drive_lookahead[0] = 2;
    drive_in_order[0] = 1'b0;
    stall_bursts = 1'b1;
    for (int i = 0; i < 32; i++) begin
      int port;
      int blocks;
      logic write;
      port = random_range(RANDOM_TEST, 0, 1);
      blocks = random_range(RANDOM_TEST, 1, 24);
      write = chance(RANDOM_TEST, 50);
      while (port_outstanding[port] >= 10) @(posedge clk);
      submit(make_rw(port, write, chance(RANDOM_TEST, 50), (write ? 64'h50_0000 : 64'h58_0000) + 64'(i * 64),
                     32'(blocks), chance(RANDOM_TEST, 20), fresh_tag()));
    end
    wait_cycles(3000);
    stop_stall_bursts();
    wait_all(60000, "segments random commands");

    // The DMA Setup of a write that took no segment at issue arrives while a later write of the same
    // port takes its segment at issue. Each pass moves the DMA Setup one cycle later against the
    // later write's IU, so that one pass meets the claim in its own cycle and one in the next.
    random_traffic(0);
    for (int port = 0; port < 2; port++) begin
      drive_reorder[port] = 1;
      for (int shift = -2; shift < 16; shift++) begin
        int early_id, held_id, late_id;
        int iu_at, setup_at;
        logic [63:0] lba;
        lba = 64'h63_0000 + 64'(port * 4096 + (shift + 2) * 64);
        drive_allow[port] = 0;
        early_id = make_rw(port, 1'b1, 1'b0, lba, 32'd1, 1'b0, fresh_tag());
        held_id = make_rw(port, 1'b1, 1'b0, lba + 64'h10, 32'd1, 1'b0, fresh_tag());
        late_id = make_rw(port, 1'b1, 1'b1, lba + 64'h20, 32'd1, 1'b0, fresh_tag());
        submit_pair(early_id, held_id);
        wait_received(early_id, 4000, "segments setup at issue");
        wait_received(held_id, 4000, "segments setup at issue");

        // the first write uses its segment and frees it
        drive_pick[port].push_back(early_id);
        drive_allow[port] = 1;
        wait_done(early_id, 8000, "segments setup at issue");
        wait_cycles(20);

        // the second write's DMA Setup goes out shift cycles after the third write's IU is queued
        iu_at = shift < 0 ? -shift : 0;
        setup_at = iu_at + shift;
        @(negedge clk);
        for (int step = 0; step <= iu_at || step <= setup_at; step++) begin
          if (step == iu_at) submit(late_id);
          if (step == setup_at) begin
            drive_pick[port].push_back(held_id);
            drive_allow[port] = 1;
          end
          @(negedge clk);
        end
        wait_done(held_id, 8000, "segments setup at issue");
        drive_allow[port] = -1;
        wait_all(8000, "segments setup at issue");
      end
    end
  endtask

  // ==========================================================================
  // Commands that must not reach the drive
  // ==========================================================================

  // The command is still queued for the drive model, which ends it with ABRT should it arrive, so a
  // bridge that sends it gives a wrong status rather than a hang. finished is low when no status came.
  task automatic run_refused(int id, logic list_taken, string what, output logic finished);
    int port;
    int issued;
    int index;
    port = commands[id].port;
    issued = drive_commands[port];
    commands[id].to_drive = 1'b0;
    commands[id].owns_tag = 1'b1;
    commands[id].reply_no_data = 1'b1;
    commands[id].reply_status = 8'h51;
    commands[id].reply_error = 8'h04;
    issue_queue[port].push_back(id);
    submit(id);
    wait_done(id, 8000, what);
    finished = commands[id].done;

    if (commands[id].received || drive_commands[port] != issued)
      fail($sformatf("%s: stream %h reached drive %0d as command %h", what, commands[id].tag, port,
                     commands[id].ata_command));
    if (list_taken) begin
      if (commands[id].taken_packets != packets_of(id))
        fail($sformatf("%s: stream %h ended after %0d of its %0d list packets", what, commands[id].tag,
                       commands[id].taken_packets, packets_of(id)));
    end else if (commands[id].requested != 0 || commands[id].announced_total != 0 || commands[id].moved != 0) begin
      fail($sformatf("%s: stream %h moved data (%0d packets asked, %0d announced, %0d bytes)", what,
                     commands[id].tag, commands[id].requested, commands[id].announced_total, commands[id].moved));
    end

    index = -1;
    foreach (issue_queue[port][i])
      if (issue_queue[port][i] == id) index = i;
    if (index >= 0) issue_queue[port].delete(index);
  endtask

  // UNMAP of exactly 8 + 16 bytes a descriptor, with LBAs of all 64 bits
  function automatic int make_wide_unmap(int lun, logic [63:0] lbas [$], logic [31:0] counts [$]);
    int id;
    int list_bytes;
    logic [7:0] list [256];
    id = new_command(fresh_tag(), lun);
    list_bytes = 8 + 16 * lbas.size();
    command_cdb[id] = put_be(128'h42, 7, 2, 64'(list_bytes));
    commands[id].kind = KIND_TRIM;
    commands[id].protocol = PROTOCOL_DMA_OUT;
    commands[id].dir = DIR_OUT;
    commands[id].bytes = list_bytes;
    commands[id].ata_command = 8'h06;
    commands[id].ata_features = 16'h0001;
    commands[id].ata_count = 16'h0001;
    commands[id].blocks = 1;

    // parameter list, padded to whole beats
    for (int i = 0; i < 256; i++) list[i] = 8'h00;
    list[0] = 8'((list_bytes - 2) >> 8);
    list[1] = 8'(list_bytes - 2);
    list[2] = 8'((16 * lbas.size()) >> 8);
    list[3] = 8'(16 * lbas.size());
    foreach (lbas[d]) begin
      for (int i = 0; i < 8; i++) list[8 + 16 * d + i] = 8'(lbas[d] >> (8 * (7 - i)));
      for (int i = 0; i < 4; i++) list[16 + 16 * d + i] = 8'(counts[d] >> (8 * (3 - i)));
    end
    for (int b = 0; b < (list_bytes + 15) / 16; b++) begin
      logic [127:0] beat;
      for (int i = 0; i < 16; i++) beat[8 * i +: 8] = list[16 * b + i];
      parameter_store[id * 512 + b] = beat;
    end
    return id;
  endfunction

  // ATA PASS-THROUGH (16) with EXTEND 0, whose upper taskfile bytes go out as zero
  function automatic void clear_extend(int id);
    command_cdb[id][8] = 1'b0;
    commands[id].ata_features[15:8] = 8'h00;
    commands[id].ata_count[15:8] = 8'h00;
    commands[id].ata_lba[47:24] = 24'h0;
    commands[id].lba = commands[id].ata_lba;
    commands[id].blocks = int'(commands[id].ata_count);
    if (commands[id].dir != DIR_NONE) commands[id].bytes = 512 * commands[id].blocks;
  endfunction

  // ==========================================================================
  // Run: UNMAP descriptors beyond 2^48
  // ==========================================================================

  task automatic test_unmap_range();
    logic [63:0] lbas   [$];
    logic [31:0] counts [$];
    logic [47:0] edge_lbas   [8];
    int          edge_counts [8];
    logic        finished;
    string       names [7];
    random_traffic(10);
    names = '{"LBA bit 48", "LBA bit 56", "past 2^48", "LBA bit 63", "entry past 2^48", "second descriptor",
              "first descriptor"};

    // each list ends with 21h/00h after its last beat, and its port sees no FIS
    for (int form = 0; form < 7; form++) begin
      int id;
      lbas.delete();
      counts.delete();
      case (form)
        0: begin lbas.push_back(64'h0001_0000_0000_1000); counts.push_back(32'd8); end
        1: begin lbas.push_back(64'h0100_0000_0000_1000); counts.push_back(32'd8); end
        2: begin lbas.push_back(64'h0000_ffff_ffff_fffc); counts.push_back(32'd8); end
        3: begin lbas.push_back(64'h8000_0000_0000_0000); counts.push_back(32'd1); end
        4: begin lbas.push_back(64'h0000_ffff_ffff_0000); counts.push_back(32'd70000); end
        5: begin
          lbas.push_back(64'h0000_0000_0000_1000); counts.push_back(32'd8);
          lbas.push_back(64'h0001_0000_0000_2000); counts.push_back(32'd8);
        end
        default: begin
          lbas.push_back(64'h0000_ffff_ffff_ffff); counts.push_back(32'd2);
          lbas.push_back(64'h0000_0000_0000_3000); counts.push_back(32'd8);
        end
      endcase
      id = make_wide_unmap(form % 2, lbas, counts);
      expect_check(id, 4'h5, 8'h21, 8'h00, DESC_ZERO);
      run_refused(id, 1'b1, $sformatf("unmap_range %s", names[form]), finished);
      if (!finished) return;
    end

    // descriptors that end exactly at 2^48 are trimmed
    for (int i = 0; i < 8; i++) begin
      edge_lbas[i] = 48'h0;
      edge_counts[i] = 0;
    end
    edge_lbas[0] = 48'hffff_ffff_fff8; edge_counts[0] = 8;
    submit(make_unmap(1, fresh_tag(), 1, edge_lbas, edge_counts, 1'b0));
    edge_lbas[0] = 48'h1000;           edge_counts[0] = 8;
    edge_lbas[1] = 48'hffff_ffff_0000; edge_counts[1] = 65536;
    submit(make_unmap(0, fresh_tag(), 2, edge_lbas, edge_counts, 1'b0));
    wait_all(20000, "unmap_range up to 2^48");

    // both ports issue again
    submit(read_of(0, 64'h67_0000, 8));
    submit(read_of(1, 64'h67_0000, 8));
    wait_all(20000, "unmap_range reads");
  endtask

  // ==========================================================================
  // Run: UNMAP with ANCHOR
  // ==========================================================================

  task automatic test_unmap_anchor();
    logic [47:0] lbas   [8];
    int          counts [8];
    logic        finished;
    random_traffic(10);
    for (int i = 0; i < 8; i++) begin
      lbas[i] = 48'h68_0000 + 48'(i * 4096);
      counts[i] = 16 + i;
    end

    // INVALID FIELD IN CDB without fetching the list, whatever its length
    for (int form = 0; form < 4; form++) begin
      int id;
      id = make_unmap(form % 2, fresh_tag(), form, lbas, counts, form == 0);
      command_cdb[id][8] = 1'b1;
      expect_check(id, 4'h5, 8'h24, 8'h00, DESC_ZERO);
      run_refused(id, 1'b0, $sformatf("unmap_anchor with %0d descriptors", form), finished);
      if (!finished) return;
    end

    // the same lists without ANCHOR
    submit(make_unmap(0, fresh_tag(), 1, lbas, counts, 1'b0));
    submit(make_unmap(1, fresh_tag(), 3, lbas, counts, 1'b0));
    wait_all(20000, "unmap_anchor without ANCHOR");
  endtask

  // ==========================================================================
  // Run: ATA PASS-THROUGH (16) with EXTEND 0
  // ==========================================================================

  task automatic test_pass_extend();
    int a, b;
    random_traffic(10);

    // non-data, with every upper byte set
    a = make_pass(0, 1'b1, 3, 8'h00, 8'hef, 16'ha5c3, 16'h3412, 48'h6655_4433_2211, 8'h40, fresh_tag());
    b = make_pass(1, 1'b1, 3, 8'h00, 8'hef, 16'h5a3c, 16'h2143, 48'h1122_3344_5566, 8'he0, fresh_tag());
    clear_extend(a);
    clear_extend(b);
    submit_pair(a, b);
    wait_all(20000, "pass_extend non-data");

    // The transfer follows COUNT (7:0) alone: one block written by DMA, and read back by PIO.
    a = make_pass(0, 1'b1, 6, 8'h06, 8'hca, 16'h0100, 16'h0201, 48'h0077_0000_4000, 8'h40, fresh_tag());
    clear_extend(a);
    submit(a);
    wait_all(20000, "pass_extend DMA data-out");
    b = make_pass(0, 1'b1, 4, 8'h0e, 8'h20, 16'h0200, 16'h0301, 48'h0088_0000_4000, 8'h40, fresh_tag());
    clear_extend(b);
    submit(b);
    wait_all(20000, "pass_extend PIO data-in");
  endtask

  // ==========================================================================
  // Run: ATA PASS-THROUGH transfer fields
  // ==========================================================================

  task automatic test_pass_fields();
    int          protocols [20];
    logic [7:0]  flags     [20];
    logic [15:0] counts    [20];
    string       names     [20];
    logic        finished;
    random_traffic(10);

    // protocol, T_TYPE T_DIR BYTE_BLOCK T_LENGTH, COUNT
    protocols = '{3, 3, 3, 4, 4, 4, 4, 4, 6, 6, 6, 5, 5, 5, 5, 5, 6, 6, 6, 4};
    flags = '{8'h05, 8'h06, 8'h07, 8'h0c, 8'h0d, 8'h0f, 8'h0e, 8'h06, 8'h0c, 8'h0e, 8'h0f,
              8'h04, 8'h05, 8'h07, 8'h06, 8'h0e, 8'h04, 8'h06, 8'h05, 8'h0e};
    counts = '{16'h0, 16'h0, 16'h0, 16'h1, 16'h1, 16'h1, 16'h0, 16'h1, 16'h1, 16'h0, 16'h1,
               16'h1, 16'h1, 16'h1, 16'h0, 16'h1, 16'h1, 16'h0, 16'h1, 16'h0100};
    names = '{"non-data T_LENGTH 1", "non-data T_LENGTH 2", "non-data T_LENGTH 3",
              "PIO data-in T_LENGTH 0", "PIO data-in T_LENGTH 1", "PIO data-in T_LENGTH 3", "PIO data-in COUNT 0",
              "PIO data-in T_DIR 0", "DMA data-in T_LENGTH 0", "DMA data-in COUNT 0", "DMA data-in T_LENGTH 3",
              "PIO data-out T_LENGTH 0", "PIO data-out T_LENGTH 1", "PIO data-out T_LENGTH 3", "PIO data-out COUNT 0",
              "PIO data-out T_DIR 1", "DMA data-out T_LENGTH 0", "DMA data-out COUNT 0", "DMA data-out T_LENGTH 1",
              "PIO data-in COUNT 0100h without EXTEND"};

    // each ends with 24h/00h, with no FIS and no data, in both CDB forms
    for (int form = 0; form < 20; form++) begin
      for (int long_cdb = 0; long_cdb < 2; long_cdb++) begin
        int id;
        int errors;
        logic [7:0] command;
        if (form == 19 && long_cdb == 0) continue;
        case (protocols[form])
          3: command = 8'he5;
          4: command = 8'h20;
          5: command = 8'h30;
          default: command = flags[form][3] ? 8'hc8 : 8'hca;
        endcase
        id = make_pass(form % 2, long_cdb == 1, protocols[form], flags[form], command, 16'h0, counts[form],
                       48'h69_0000 + 48'(form * 64), 8'h40, fresh_tag());
        if (form == 19) clear_extend(id);
        expect_check(id, 4'h5, 8'h24, 8'h00, DESC_ZERO);
        errors = error_count;
        run_refused(id, 1'b0, $sformatf("pass_fields %s %s", long_cdb ? "85h" : "A1h", names[form]), finished);
        if (error_count != errors)
          $display("pass_fields: %s %s, stream %h, was not refused", long_cdb ? "85h" : "A1h", names[form],
                   commands[id].tag);
        if (!finished) return;
      end
    end

    // both ports run a pass-through again
    submit(make_pass(0, 1'b0, 3, 8'h00, 8'he5, 16'h0, 16'h0, 48'h0, 8'h40, fresh_tag()));
    submit(make_pass(1, 1'b1, 4, 8'h0e, 8'hec, 16'h0, 16'h1, 48'h0, 8'h00, fresh_tag()));
    wait_all(20000, "pass_fields valid commands");
  endtask

  // ==========================================================================
  // Run: both drives reading at link rate
  // ==========================================================================

  logic rate_window  = 1'b0;
  int   rate_cycles  = 0;
  int   rate_din     = 0;
  int   rate_ready   [2] = '{0, 0};
  int   rate_offered [2] = '{0, 0};

  always @(posedge clk) begin : rate_monitor
    if (rate_window) begin
      rate_cycles++;
      if (usb_din_valid) rate_din++;
      for (int p = 0; p < 2; p++) begin
        if (port_rx_ready[p]) rate_ready[p]++;
        if (drive_rx_valid[p]) rate_offered[p]++;
      end
    end
  end

  // Two drives at one 64-bit beat a cycle fill one 128-bit host beat a cycle. A bar of 90% leaves room
  // for FIS headers, packet ends and ERDY requests, and lies well above the one beat in two that a
  // lock between drive writes and host reads on the segment banks gives.
  task automatic test_read_rate();
    int ids [2];
    int start;
    int percent [3];
    random_traffic(0);
    media_rate = '{28, 28};
    ids[0] = make_rw(0, 1'b0, 1'b0, 64'h6a_0000, 32'd256, 1'b0, fresh_tag());
    ids[1] = make_rw(1, 1'b0, 1'b0, 64'h6a_0000, 32'd256, 1'b0, fresh_tag());
    submit_pair(ids[0], ids[1]);

    // window of 8,192 cycles once both drives stream their first Data FIS
    start = cycle;
    while ((commands[ids[0]].link_beats < 1100 || commands[ids[1]].link_beats < 1100) && cycle - start < 20000)
      @(posedge clk);
    if (commands[ids[0]].link_beats < 1100 || commands[ids[1]].link_beats < 1100)
      fail("read_rate: the reads never began on both ports");
    rate_cycles = 0;
    rate_din = 0;
    rate_ready = '{0, 0};
    rate_offered = '{0, 0};
    rate_window = 1'b1;
    wait_cycles(8192);
    rate_window = 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (commands[ids[p]].link_beats >= total_beats(ids[p]))
        fail($sformatf("read_rate: port %0d finished its read inside the window", p));
      if (100 * rate_offered[p] < 99 * rate_cycles)
        fail($sformatf("read_rate: drive %0d offered a beat in only %0d of %0d cycles", p, rate_offered[p],
                       rate_cycles));
    end

    percent[0] = 100 * rate_ready[0] / rate_cycles;
    percent[1] = 100 * rate_ready[1] / rate_cycles;
    percent[2] = 100 * rate_din / rate_cycles;
    $display("read_rate: sata0_rx_ready %0d%%, sata1_rx_ready %0d%%, usb_din_valid %0d%% of %0d cycles", percent[0],
             percent[1], percent[2], rate_cycles);
    if (percent[0] < 90 || percent[1] < 90)
      fail($sformatf("read_rate: drives take %0d%% and %0d%% of the cycles, below 90%%", percent[0], percent[1]));
    if (percent[2] < 90) fail($sformatf("read_rate: usb_din_ moves a beat in %0d%% of the cycles, below 90%%", percent[2]));
    wait_all(60000, "read_rate");
    media_rate = '{15, 15};
  endtask

  // ==========================================================================
  // Run: entries held until their status IU is taken
  // ==========================================================================

  // The answer that an IU must get when it is checked while no status IU can leave: a READ or WRITE
  // against its port's queue depth, a forwarded command against the four-entry forwarded command list.
  function automatic void expect_at_check(int id);
    int holder;
    int in_flight;
    logic forward;
    holder = tag_owner[commands[id].tag];
    if (holder >= 0 && !commands[holder].done) begin
      expect_overlap(id);
      return;
    end
    forward = commands[id].kind == KIND_FORWARD;
    in_flight = 0;
    foreach (awaiting_list[i]) begin
      int other;
      other = awaiting_list[i];
      if (commands[other].owns_tag && (commands[other].kind == KIND_FORWARD) == forward
          && (forward || commands[other].port == commands[id].port))
        in_flight++;
    end
    if (in_flight >= (forward ? 4 : queue_depth[commands[id].port])) expect_full(id);
  endfunction

  // Sends an IU while every status IU waits at usb_sts_, so its check sees the entries as they stand
  // now. Status IUs then leave until the IU's own answer has been taken, and are held again.
  task automatic submit_held(int id, string what);
    int start;
    submit(id);
    start = cycle;
    while (iu_data.size() > 0 && cycle - start < 2000) @(posedge clk);
    if (iu_data.size() > 0) fail($sformatf("%s: IU of tag %h not accepted while status IUs wait", what, commands[id].tag));
    wait_cycles(40);
    sts_stop_id = id;
    sts_hold = 1'b0;
    wait_done(id, 8000, what);
    sts_stop_id = -1;
    sts_hold = 1'b1;
  endtask

  // Fills the tag table of port 0 with one-block reads that complete at the drive and whose status
  // IUs then wait.
  task automatic fill_port_held(ref int held [$], input int base);
    int start;
    int in_flight;
    in_flight = 0;
    foreach (awaiting_list[i])
      if (commands[awaiting_list[i]].owns_tag && commands[awaiting_list[i]].port == 0 &&
          commands[awaiting_list[i]].kind != KIND_FORWARD) in_flight++;
    for (int i = in_flight; i < table_entries; i++) begin
      held.push_back(make_rw(0, 1'b0, i % 2 == 1, 64'h3_0000 + 64'((base + i) * 16), 32'd1, 1'b0, fresh_tag()));
      submit(held[held.size() - 1]);
    end
    start = cycle;
    while (cycle - start < 20000) begin
      int moved;
      moved = 0;
      foreach (held[i]) if (commands[held[i]].moved == commands[held[i]].bytes) moved++;
      if (moved == held.size() && drive_outstanding[0] == 0 && iu_data.size() == 0) break;
      @(posedge clk);
    end
    if (drive_outstanding[0] != 0) fail("status_release: reads of port 0 never completed at the drive");
    wait_cycles(200);
    if (!usb_sts_valid) fail("status_release: no status IU waits at usb_sts_");
  endtask

  task automatic test_status_release();
    int held [$];
    int forwarded [$];
    int probe;
    int start;
    random_traffic(0);

    // a full tag table of port 0: a new tag, the tag of the IU at the pins and tags further back
    sts_hold = 1'b1;
    for (int step = 0; step < 9; step++) begin
      logic [15:0] tag;
      int lun;
      fill_port_held(held, 32 * step);
      lun = (step / 3) % 2;
      if (step % 3 == 0) begin
        tag = fresh_tag();
        lun = 0;
      end else if (step % 3 == 1) begin
        tag = usb_sts_stream;
      end else begin
        tag = commands[held[held.size() - 1 - step]].tag;
      end
      probe = make_rw(lun, step % 4 == 3, step % 2 == 1, 64'h3_8000 + 64'(step * 16), 32'd1, 1'b0, tag);
      expect_at_check(probe);
      if (step == 0 && commands[probe].expect_kind != EXPECT_FULL)
        fail("status_release: tag table of port 0 not full while its status IUs wait");
      submit_held(probe, "status_release tag table");
    end
    sts_hold = 1'b0;
    wait_all(20000, "status_release tag table");

    // a non-queued command counts until its status IU is taken, at the pins or behind another
    for (int form = 0; form < 2; form++) begin
      int first;
      sts_hold = 1'b1;
      if (form == 1) begin
        held.delete();
        held.push_back(make_rw(0, 1'b0, 1'b0, 64'h3_9000, 32'd1, 1'b0, fresh_tag()));
        submit(held[0]);
        wait_received(held[0], 4000, "status_release non-queued");
        start = cycle;
        while (!(commands[held[0]].moved == commands[held[0]].bytes && usb_sts_valid) && cycle - start < 4000)
          @(posedge clk);
      end
      first = make_pass(1, 1'b1, 3, 8'h00, 8'he5, 16'h0, 16'h0, 48'h0, 8'h40, fresh_tag());
      submit(first);
      wait_received(first, 4000, "status_release non-queued");
      start = cycle;
      while ((nonq_state[1] != NONQ_IDLE || drive_fifo[1].size() > 0) && cycle - start < 4000) @(posedge clk);
      wait_cycles(200);
      probe = make_pass(1, 1'b1, 3, 8'h00, 8'he5, 16'h0, 16'h0, 48'h0, 8'h40, fresh_tag());
      expect_full(probe);
      submit_held(probe, "status_release non-queued");
      sts_hold = 1'b0;
      wait_all(20000, "status_release non-queued");
    end

    // a full forwarded command list, then tags of the list's commands
    sts_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      forwarded.push_back(make_forward(2 + i % 2, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00));
      submit(forwarded[i]);
    end
    start = cycle;
    while (!(commands[forwarded[3]].mcu_seen && mcu_answer_id.size() == 0 && mcu_out.size() == 0) &&
           cycle - start < 8000) @(posedge clk);
    wait_cycles(300);
    probe = make_forward(2, 128'h0, fresh_tag(), 0, 8'h00, 4'h0, 8'h00, 8'h00);
    expect_at_check(probe);
    if (commands[probe].expect_kind != EXPECT_FULL)
      fail("status_release: forwarded command list not full while its status IUs wait");
    submit_held(probe, "status_release forwarded");
    probe = make_rw(0, 1'b0, 1'b0, 64'h3_a000, 32'd1, 1'b0, usb_sts_valid ? usb_sts_stream : commands[forwarded[3]].tag);
    expect_at_check(probe);
    submit_held(probe, "status_release forwarded");
    probe = make_forward(3, 128'h0, commands[forwarded[3]].tag, 0, 8'h00, 4'h0, 8'h00, 8'h00);
    expect_at_check(probe);
    submit_held(probe, "status_release forwarded");
    sts_hold = 1'b0;
    wait_all(20000, "status_release forwarded");

    // A frame of the wrong length is compared as the most recent IU until its Response IU 02h has
    // been taken, whether that IU is at the pins or behind another.
    for (int form = 0; form < 4; form++) begin
      int invalid_id;
      sts_hold = 1'b1;
      if (form >= 2) begin
        held.delete();
        held.push_back(make_rw(1, 1'b0, 1'b0, 64'h3_b000 + 64'(form * 16), 32'd1, 1'b0, fresh_tag()));
        submit(held[0]);
        start = cycle;
        while (!(commands[held[0]].moved == commands[held[0]].bytes && usb_sts_valid) && cycle - start < 4000)
          @(posedge clk);
      end
      submit_invalid(form % 2 == 0 ? 1 : 2);
      invalid_id = command_count - 1;
      start = cycle;
      while (iu_data.size() > 0 && cycle - start < 2000) @(posedge clk);
      wait_cycles(100);
      if (form < 2 && !(usb_sts_valid && usb_sts_stream == commands[invalid_id].tag))
        fail("status_release: Response IU 02h does not wait at usb_sts_");
      probe = make_rw(form % 2, 1'b0, 1'b0, 64'h3_c000 + 64'(form * 16), 32'd1, 1'b0, commands[invalid_id].tag);
      expect_overlap(probe);
      submit_held(probe, "status_release most recent IU");
      sts_hold = 1'b0;
      wait_all(20000, "status_release most recent IU");
    end
  endtask

  // ==========================================================================
  // Run: most recent IU compared until its own status IU
  // ==========================================================================

  // The IU stays queued for the drive model as a plain read until its check is over, so a bridge
  // that issues it ends it with GOOD rather than hanging the port, and the later cases still run.
  task automatic probe_overlap(int id, string what);
    int port;
    int issued;
    int owner;
    int start;
    int index;
    port = commands[id].port;
    issued = drive_commands[port];
    owner = tag_owner[commands[id].tag];
    submit(id);
    start = cycle;
    while (iu_data.size() > 0 && cycle - start < 2000) @(posedge clk);
    wait_cycles(300);
    if (commands[id].received || drive_commands[port] != issued) begin
      fail($sformatf("%s: READ (10) with tag %h reached drive %0d while the most recent IU's Response IU waits", what,
                     commands[id].tag, port));
      return;
    end

    index = -1;
    foreach (issue_queue[port][i])
      if (issue_queue[port][i] == id) index = i;
    if (index >= 0) issue_queue[port].delete(index);
    tag_owner[commands[id].tag] = owner;
    expect_overlap(id);
  endtask

  // The tag is held by a read in case 1 and by a forwarded INQUIRY in case 2. Case 3 refuses two IUs
  // with the tag in turn. Only the GOOD of the holder, and in case 3 the first Response IU, are taken
  // before the probe, so the most recent IU's Response IU still waits at its check.
  task automatic test_tag_recent();
    random_traffic(0);
    for (int form = 0; form < 3; form++) begin
      int holder;
      int refused [$];
      int released;
      int start;
      string what;
      what = $sformatf("tag_recent case %0d", form + 1);
      refused.delete();
      sts_hold = 1'b1;

      // holder of the tag, its GOOD waiting at usb_sts_
      if (form == 1) holder = make_forward(0, cdb_inquiry(32), 16'h16fa, 32, 8'h00, 4'h0, 8'h00, 8'h00);
      else holder = make_rw(0, 1'b0, 1'b0, 64'h4_0000 + 64'(form * 16), 32'd1, 1'b0, 16'h16fa);
      submit(holder);
      start = cycle;
      while (!usb_sts_valid && cycle - start < 8000) @(posedge clk);
      wait_cycles(20);
      if (!(usb_sts_valid && usb_sts_data[7:0] == 8'h03))
        fail($sformatf("%s: GOOD of the holder does not wait at usb_sts_", what));

      // refused IUs
      for (int i = 0; i <= form / 2; i++) begin
        refused.push_back(make_rw(1, 1'b0, 1'b0, 64'h4_1000 + 64'(form * 16 + i), 32'd1, 1'b0, 16'h16fa));
        expect_overlap(refused[i]);
        submit(refused[i]);
        start = cycle;
        while (iu_data.size() > 0 && cycle - start < 2000) @(posedge clk);
        wait_cycles(40);
      end

      // partial release of the held status IUs
      released = (refused.size() > 1) ? refused[0] : holder;
      sts_stop_id = released;
      sts_hold = 1'b0;
      wait_done(released, 4000, what);
      sts_stop_id = -1;
      sts_hold = 1'b1;
      wait_cycles(20);
      if (commands[refused[refused.size() - 1]].done || !usb_sts_valid)
        fail($sformatf("%s: Response IU of the most recent IU no longer waits", what));

      probe_overlap(make_rw(0, 1'b0, 1'b0, 64'h4_2000 + 64'(form * 16), 32'd1, 1'b0, 16'h16fa), what);
      sts_hold = 1'b0;
      wait_all(20000, what);
    end
  endtask

  // ==========================================================================
  // Run: queued command racing a Set Device Bits FIS with ERR
  // ==========================================================================

  // Command A fails at the drive while the IU of B is on its way, so B's FIS reaches the drive before
  // the error, meets it, or waits behind the recovery. The drive model holds the port to BSY and to
  // the log read before any further queued command.
  task automatic test_ncq_race();
    random_traffic(0);
    race_count = '{0, 0};
    for (int port = 0; port < 2; port++) begin
      for (int shift = 0; shift < 24; shift++) begin
        int failed, second;
        int start;
        drive_allow[port] = 0;
        failed = make_rw(port, 1'b0, 1'b0, 64'he0_0000 + 64'(port * 4096 + shift * 64), 32'd8, 1'b0, fresh_tag());
        submit(failed);
        wait_received(failed, 4000, "ncq_race");
        start = cycle;
        while (drive_bsy[port] && cycle - start < 4000) @(posedge clk);
        inject_status[port] = 8'h41;
        inject_error[port] = 8'h40;
        inject_lba[port] = commands[failed].lba + 48'd3;
        inject_count[port] = 16'd8;
        inject_device[port] = 8'h40;
        @(negedge clk);
        second = make_rw(port, shift % 3 == 2, shift % 2 == 1, 64'he1_0000 + 64'(port * 4096 + shift * 64), 32'd1,
                         1'b0, fresh_tag());
        submit(second);
        inject_sdb_cycle[port] = cycle + shift;
        inject_sdb_id[port] = failed;
        start = cycle;
        while (inject_sdb_id[port] >= 0 && cycle - start < 4000) @(posedge clk);
        drive_allow[port] = -1;
        wait_all(20000, "ncq_race");
        inject_sdb_cycle[port] = 0;
      end
      $display("ncq_race: port %0d, %0d queued commands met the error at the drive", port, race_count[port]);
      if (race_count[port] == 0) fail($sformatf("ncq_race: no queued command of port %0d met the error", port));
    end
  endtask

  // ==========================================================================
  // Run: command FIS behind a write activation that finds no segment
  // ==========================================================================

  // Two reads whose data the host holds fill both segments of the port, so a write's DMA Setup waits
  // for a segment after the bridge has taken its activation. A read sent after the activation must
  // not reach the drive before the write's Data FIS.
  task automatic test_activate_race();
    random_traffic(0);
    for (int port = 0; port < 2; port++) begin
      drive_lookahead[port] = 1;
      drive_in_order[port] = 1'b1;
      drive_reorder[port] = 1;
      for (int form = 0; form < 2; form++) begin
        drive_auto_percent[port] = (form == 0) ? 100 : 0;
        for (int shift = 0; shift < 6; shift++) begin
          int reads [2];
          int write_id;
          int late_id;
          int start;
          logic [63:0] lba;
          lba = 64'hf0_0000 + 64'(port * 65536 + form * 4096 + shift * 256);
          din_hold = 1'b1;
          reads[0] = make_rw(port, 1'b0, 1'b0, lba, 32'd1, 1'b0, fresh_tag());
          reads[1] = make_rw(port, 1'b0, 1'b1, lba + 64'h10, 32'd1, 1'b0, fresh_tag());
          write_id = make_rw(port, 1'b1, shift % 2 == 1, lba + 64'h20, 32'd4, 1'b0, fresh_tag());
          submit(reads[0]);
          submit(reads[1]);
          start = cycle;
          while (!(commands[reads[0]].link_beats == total_beats(reads[0]) &&
                   commands[reads[1]].link_beats == total_beats(reads[1])) && cycle - start < 8000) @(posedge clk);
          wait_cycles(20);
          submit(write_id);
          start = cycle;
          while (!(commands[write_id].setup_seen && activation_pending[port]) && cycle - start < 8000) @(posedge clk);
          if (!activation_pending[port]) fail($sformatf("activate_race: port %0d never took the write's activation", port));
          wait_cycles(shift);
          late_id = make_rw(port, 1'b0, 1'b0, lba + 64'h40, 32'd1, 1'b0, fresh_tag());
          submit(late_id);
          wait_cycles(300);
          din_hold = 1'b0;
          wait_all(20000, "activate_race");
        end
      end
      drive_lookahead[port] = 2;
      drive_in_order[port] = 1'b0;
      drive_auto_percent[port] = 0;
    end
  endtask

  // ==========================================================================
  // Run: forwarded command after a channel reset that cut a response
  // ==========================================================================

  // The host holds data-in, so the padding of the cut response cannot leave. A command accepted
  // once mcu_tx_abort has fallen must still be forwarded and answered.
  task automatic test_channel_pad();
    int delays [3];
    random_traffic(0);
    delays = '{105, 12, 40};
    for (int form = 0; form < 3; form++) begin
      int cut [2];
      int third;
      int start;
      din_hold = 1'b1;
      erdy_hold = form != 2;
      for (int i = 0; i < 2; i++) begin
        cut[i] = make_forward(i, cdb_inquiry(1024), fresh_tag(), 1024, 8'h00, 4'h0, 8'h00, 8'h00);
        submit(cut[i]);
      end
      start = cycle;
      while (!(commands[cut[1]].mcu_seen && mcu_answer_id.size() == 0) && cycle - start < 6000) @(posedge clk);
      wait_cycles(600);

      // channel reset
      @(negedge mcu_clk);
      mcu_rst_n = 1'b0;
      mcu_model_reset();
      repeat (8) @(posedge mcu_clk);
      @(negedge mcu_clk);
      mcu_rst_n = 1'b1;
      start = cycle;
      while (mcu_tx_abort && cycle - start < 6000) @(posedge mcu_clk);
      if (mcu_tx_abort) fail("channel_pad: mcu_tx_abort never fell after the channel reset");
      repeat (delays[form]) @(posedge mcu_clk);

      // a command accepted with the channel usable again
      @(negedge clk);
      third = make_forward(2 + form, cdb_inquiry(64), fresh_tag(), 64, 8'h00, 4'h0, 8'h00, 8'h00);
      submit(third);
      start = cycle;
      while (!commands[third].mcu_seen && cycle - start < 2000) @(posedge clk);
      if (!commands[third].mcu_seen)
        fail($sformatf("channel_pad: no 10h packet for a command accepted %0d channel cycles after mcu_tx_abort fell",
                       delays[form]));
      wait_cycles(200);
      din_hold = 1'b0;
      erdy_hold = 1'b0;
      wait_all(20000, "channel_pad");
    end
  endtask

  // ==========================================================================
  // Run: command responses of the wrong length with data
  // ==========================================================================

  // Each response names the data-in length of its command but carries too few or too many data words.
  // It is dropped whole, and the well-formed response that follows alone answers the command.
  task automatic test_mcu_length();
    int lengths [6];
    int counts  [6];
    random_traffic(0);
    lengths = '{32, 16, 64, 64, 1024, 16};
    counts = '{4, 8, 15, 17, 255, 3};
    for (int form = 0; form < 6; form++) begin
      int id;
      int start;
      logic [31:0] words [$];
      id = make_forward(form % 4, cdb_inquiry(lengths[form]), fresh_tag(), lengths[form], 8'h00, 4'h0, 8'h00, 8'h00);
      commands[id].hold_answer = 1'b1;
      submit(id);
      start = cycle;
      while (!commands[id].mcu_seen && cycle - start < 6000) @(posedge clk);
      words.delete();
      words.push_back({8'h03, 8'h00, commands[id].tag});
      words.push_back(32'h0000_0000);
      words.push_back(32'(lengths[form]));
      for (int i = 0; i < counts[form]; i++) words.push_back(32'(i + 1));
      mcu_send(words);

      // odd forms put the good response right behind the bad one
      if (form % 2 == 0) begin
        mcu_read(8'h00, 32'h5341_544c);
        wait_channel(6000, "mcu_length");
        wait_cycles(200);
        if (commands[id].announced_total != 0 || commands[id].moved != 0 || commands[id].done)
          fail($sformatf("mcu_length: response of %0d data words for %0d bytes was not dropped (%0d packets announced, %0d bytes sent)",
                         counts[form], lengths[form], commands[id].announced_total, commands[id].moved));
      end
      commands[id].hold_answer = 1'b0;
      wait_done(id, 8000, "mcu_length");
      if (commands[id].announced_total != packets_of(id))
        fail($sformatf("mcu_length: stream %h announced %0d packets, expected %0d", commands[id].tag,
                       commands[id].announced_total, packets_of(id)));
      wait_all(8000, "mcu_length");
    end
  endtask

  // ==========================================================================
  // Final scoreboard
  // ==========================================================================

  task automatic final_checks();
    wait_all(60000, "final");
    wait_cycles(300);
    if (awaiting_list.size() != 0) fail($sformatf("%0d commands without status at the end", awaiting_list.size()));
    for (int id = 0; id < command_count; id++)
      if (!commands[id].done && !commands[id].lost) fail($sformatf("stream %h never got its status", commands[id].tag));
    for (int p = 0; p < 2; p++) begin
      if (issue_queue[p].size() != 0) fail($sformatf("port %0d: %0d commands never issued", p, issue_queue[p].size()));
      if (!drive_absent[p] && (drive_outstanding[p] != 0 || drive_queue[p].size() != 0 || nonq_state[p] != NONQ_IDLE))
        fail($sformatf("port %0d: drive still holds commands at the end", p));
      if (error_state[p] != ERROR_NONE) fail($sformatf("port %0d: NCQ error recovery never finished", p));
      if (inject_sdb_id[p] >= 0 || inject_register[p] || inject_free_tag[p])
        fail($sformatf("port %0d: injected error never happened", p));
    end
    if (dout_request_id.size() != 0 || dout_current >= 0) fail("data-out packets asked for and never taken");
    if (din_open) fail("data-in packet left open");
    if (sts_count != 0) fail("status IU left open");
    if (mcu_read_address.size() != 0) fail("configuration read data missing");
    if (mcu_answer_id.size() != 0 || mcu_out.size() != 0) fail("channel packets left unsent");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // comma-separated list of runs, each ended by its own final checks
  function automatic void split_names(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin : main
    string list;
    string names [$];
    int    seed;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    split_names(list, names);
    trace = $test$plusargs("trace");
    for (int i = 0; i < 5; i++) random_state[i] = 32'(mix(64'(seed) * 64'd8 + 64'(i))) | 32'h1;
    watchdog_limit = 12000;
    $display("satl_tb: run %s, seed %0d, clk period %0.3f ns", list, seed, period_ns);

    // reset both domains at the start
    rst_n = 1'b0;
    mcu_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge mcu_clk);
    mcu_rst_n = 1'b1;
    while (!usb_cmd_ready && cycle < 4000) @(posedge clk);
    if (!usb_cmd_ready) fail("usb_cmd_ready never rose after the reset");

    // register 02h resets to the tag-table depth in both fields
    mcu_read_masked(8'h02, 32'h0, 32'hffff_c0c0);
    wait_channel(4000, "queue depth register");
    table_entries = int'(register_last[5:0]);
    depth_word = register_last;
    if (register_last[13:8] != register_last[5:0] || table_entries < 16 || table_entries > 32)
      fail($sformatf("register 02h resets to %h, not TAG_ENTRIES in both fields", register_last));
    queue_depth = '{table_entries, table_entries};
    $display("satl_tb: tag tables of %0d entries", table_entries);

    foreach (names[i]) begin
      case (names[i])
        "workload":    watchdog_limit = cycle + 160000;
        "core_reset":  watchdog_limit = cycle + 160000;
        "segments":    watchdog_limit = cycle + 240000;
        "read_write":  watchdog_limit = cycle + 160000;
        default:       watchdog_limit = cycle + 100000;
      endcase
      $display("satl_tb: test %s from cycle %0d", names[i], cycle);
      case (names[i])
        "workload":       test_workload();
        "cut_through":    test_cut_through();
        "iu_burst":       test_iu_burst();
        "read_write":     test_read_write();
        "unmap":          test_unmap();
        "trim_count":     test_trim_count();
        "passthrough":    test_passthrough();
        "nonqueued":      test_nonqueued();
        "table_full":     test_table_full();
        "ncq_error":      test_ncq_error();
        "recovery_write": test_recovery_write();
        "tag_reuse":      test_tag_reuse();
        "mcu":            test_mcu();
        "core_reset":     test_core_reset();
        "segments":       test_segments();
        "skid_turns":     test_skid_turns();
        "unmap_range":    test_unmap_range();
        "unmap_anchor":   test_unmap_anchor();
        "pass_extend":    test_pass_extend();
        "pass_fields":    test_pass_fields();
        "read_rate":      test_read_rate();
        "status_release": test_status_release();
        "tag_recent":     test_tag_recent();
        "ncq_race":       test_ncq_race();
        "activate_race":  test_activate_race();
        "channel_pad":    test_channel_pad();
        "mcu_length":     test_mcu_length();
        default:          fail($sformatf("unknown test %s", names[i]));
      endcase
      final_checks();
    end
    if (names.size() == 0) fail("no test named");
    $display("satl_tb: %0d commands, %0d status IUs, %0d cycles", command_count, status_seen, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
