// ============================================================================
// vcat_tb.sv : self-checking chip testbench
// ============================================================================
`timescale 1ns/1ps
module vcat_tb;
  import vcat_tb_pkg::*;
  import vcat_tb_report::*;

  // --------------------------------------------------------------------------
  // Interface numbers of the chip
  // --------------------------------------------------------------------------
  localparam int  ADD_LATENCY       = 3;
  localparam int  TX_BURST_WORDS    = 32;
  localparam real LINE_PERIOD_NS    = 51.44;
  localparam real RESET_MIN_NS      = 3.0 * LINE_PERIOD_NS;
  localparam int  POWER_UP_CYCLES   = 320;

  // Registers
  localparam logic [15:0] REG_CHIP_ID        = 16'h0000;
  localparam logic [15:0] REG_REVISION       = 16'h0001;
  localparam logic [15:0] REG_SOFT_RESET     = 16'h0002;
  localparam logic [15:0] REG_BIST_CONTROL   = 16'h0040;
  localparam logic [15:0] REG_BIST_STATUS    = 16'h0041;
  localparam logic [15:0] REG_BIST_FAIL_MAP  = 16'h0042;
  localparam logic [15:0] REG_MONITOR_MEMBER = 16'h00C0;
  localparam logic [15:0] REG_MONITOR_BIP    = 16'h00C1;
  localparam logic [15:0] REG_MONITOR_CRC    = 16'h00C2;
  localparam logic [15:0] REG_SOURCE         = 16'h0100;
  localparam logic [15:0] REG_SINK           = 16'h0200;
  localparam logic [15:0] REG_MEMBER         = 16'h0400;
  localparam logic [15:0] REG_GROUP          = 16'h0780;
  localparam logic [15:0] REG_CONTEXT        = 16'h1000;
  localparam logic [15:0] UNANSWERED_ADDRESS = 16'h0300;
  localparam logic [15:0] CHIP_ID            = 16'h5643;
  localparam logic [15:0] NO_ANSWER          = 16'hDEAD;

  // Register offsets and fields
  localparam int SOURCE_FRAMES_IN   = 0;
  localparam int SOURCE_FRAMES_SENT = 1;
  localparam int SOURCE_FREE_BYTES  = 6;
  localparam int SHARE_BYTES        = 4096;
  localparam int SOURCE_ABORTED     = 5;
  localparam int SOURCE_OVERSIZE    = 3;
  localparam int SOURCE_STATE       = 7;
  localparam int SOURCE_OVERFLOW    = 4;
  localparam int MEMBER_CONFIG      = 0;
  localparam int MEMBER_STATUS      = 1;
  localparam int MEMBER_READ        = 8;
  localparam int MEMBER_WAITED      = 9;
  localparam int MEMBER_DELAY_FAIL  = 11;
  localparam int MEMBER_SINK_SQ     = 3;
  localparam logic [15:0] STATUS_UNPROVISIONED = 16'h0400;
  localparam logic [15:0] STATUS_ALL           = 16'h0FFF;
  localparam logic [15:0] REG_SCRATCH   = 16'h0003;
  localparam logic [15:0] REG_RECEIVE   = 16'h0800;
  localparam int RX_STATE           = 0;
  localparam int RX_ALARMS          = 1;
  localparam logic [15:0] ALARMS_ALL       = 16'h003F;
  localparam logic [15:0] ALARM_CRC_ERROR   = 16'h0008;
  localparam logic [15:0] ALARM_BIP_ERROR   = 16'h0010;
  localparam logic [15:0] STATE_CRC_FAILURE = 16'h0008;
  localparam logic [15:0] STATE_V5_FAIL     = 16'h0011;
  localparam int GROUP_CONFIG       = 0;
  localparam int GROUP_STATUS       = 1;
  localparam int GROUP_RS_ACK       = 2;
  localparam int GROUP_REJECTED     = 5;
  localparam int GROUP_COUNTS       = 2;
  localparam int MEMBER_COMMAND     = 2;
  localparam logic [15:0] GROUP_FIXED = 16'h0001;
  localparam logic [15:0] GROUP_LCAS  = 16'h0003;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------
  logic core_clk;
  logic line_clk;
  logic rst_n;
  logic test_mode;
  real  core_period_ns;
  longint core_cycles;

  initial begin
    core_period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    line_clk = 1'b0;
    #7.0;
    forever #(LINE_PERIOD_NS / 2.0) line_clk = ~line_clk;
  end

  initial core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // --------------------------------------------------------------------------
  // Chip and its surroundings
  // --------------------------------------------------------------------------
  logic [7:0]  drop_data;
  logic        drop_spe;
  logic        drop_v5;
  logic        drop_c1j1;
  logic        add_spe;
  logic        add_c1j1;
  logic [7:0]  add_data;
  logic        add_v5;
  logic        tx_enb_n;
  logic [15:0] tx_data;
  logic        tx_mod;
  logic        tx_sop;
  logic        tx_eop;
  logic [2:0]  tx_adr;
  logic        tx_ptpa;
  logic        rx_enb_n;
  logic [2:0]  rx_adr;
  logic [15:0] rx_data;
  logic        rx_mod;
  logic        rx_sop;
  logic        rx_eop;
  logic        rx_err;
  logic        rx_val;
  logic        rx_prpa;
  logic        spi_clk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

  vcat_chip dut (
    .core_clk  (core_clk),
    .line_clk  (line_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .drop_data (drop_data),
    .drop_spe  (drop_spe),
    .drop_v5   (drop_v5),
    .drop_c1j1 (drop_c1j1),
    .add_spe   (add_spe),
    .add_c1j1  (add_c1j1),
    .add_data  (add_data),
    .add_v5    (add_v5),
    .tx_enb_n  (tx_enb_n),
    .tx_data   (tx_data),
    .tx_mod    (tx_mod),
    .tx_sop    (tx_sop),
    .tx_eop    (tx_eop),
    .tx_adr    (tx_adr),
    .tx_ptpa   (tx_ptpa),
    .rx_enb_n  (rx_enb_n),
    .rx_adr    (rx_adr),
    .rx_data   (rx_data),
    .rx_mod    (rx_mod),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_err    (rx_err),
    .rx_val    (rx_val),
    .rx_prpa   (rx_prpa),
    .spi_clk   (spi_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  vcat_tb_line #(.ADD_LATENCY(ADD_LATENCY)) line (
    .line_clk  (line_clk),
    .drop_data (drop_data),
    .drop_spe  (drop_spe),
    .drop_v5   (drop_v5),
    .drop_c1j1 (drop_c1j1),
    .add_spe   (add_spe),
    .add_c1j1  (add_c1j1),
    .add_data  (add_data),
    .add_v5    (add_v5)
  );

  vcat_tb_switch_tx #(.BURST_WORDS(TX_BURST_WORDS)) switch_tx (
    .line_clk (line_clk),
    .tx_enb_n (tx_enb_n),
    .tx_data  (tx_data),
    .tx_mod   (tx_mod),
    .tx_sop   (tx_sop),
    .tx_eop   (tx_eop),
    .tx_adr   (tx_adr),
    .tx_ptpa  (tx_ptpa)
  );

  vcat_tb_switch_rx switch_rx (
    .line_clk (line_clk),
    .rx_enb_n (rx_enb_n),
    .rx_adr   (rx_adr),
    .rx_data  (rx_data),
    .rx_mod   (rx_mod),
    .rx_sop   (rx_sop),
    .rx_eop   (rx_eop),
    .rx_err   (rx_err),
    .rx_val   (rx_val),
    .rx_prpa  (rx_prpa)
  );

  vcat_tb_spi spi (
    .spi_clk  (spi_clk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------
  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  function automatic logic [15:0] member_address(int member, int offset);
    return REG_MEMBER + 16'(8 * member + offset);
  endfunction

  function automatic logic [15:0] group_address(int group, int offset);
    return REG_GROUP + 16'(8 * group + offset);
  endfunction

  function automatic logic [15:0] receive_address(int member, int offset);
    return REG_RECEIVE + 16'(16 * member + offset);
  endfunction

  function automatic logic [15:0] source_address(int group, int offset);
    return REG_SOURCE + 16'(16 * group + offset);
  endfunction

  bit power_up_done;

  initial power_up_done = 1'b0;

  // A board reset: the switch drops its open frames, and the add side
  // starts from its first frame and a cleared scrambler
  task automatic pulse_reset(real length_ns);
    realtime start;
    start = $realtime;
    rst_n = 1'b0;
    switch_tx.abandon_frames();
    switch_rx.abandon_frames();

    // A line edge at this very instant still samples the outputs of the
    // cycle before the reset. The power-up reset is judged from the line
    // edge after that, and the add checks held since power-up resume there.
    #0.01;
    if (!power_up_done) begin
      @(posedge line_clk);
      #0.01;
      line.add_held = 1'b0;
    end
    switch_tx.expect_ptpa_low = 1'b1;
    switch_rx.expect_prpa_low = 1'b1;
    switch_rx.reset_acted = 1'b1;
    #(length_ns - ($realtime - start));
    power_up_done = 1'b1;
    rst_n = 1'b1;
    switch_tx.expect_ptpa_low = 1'b0;
    switch_rx.expect_prpa_low = 1'b0;
    restart_add_checks();
    for (int group = 0; group < GROUPS; group++) begin
      line.gfp_next[group] = int'(frames_started[group]);
      switch_rx.next_index[group] = int'(frames_started[switch_rx.source_of[group]]);
      switch_rx.lossy[group] = 1'b1;
      switch_rx.lossy_first[group] = 1'b1;
    end
  endtask

  function automatic void restart_add_checks();
    line.unlock_add();
    line.forget_sync();
    line.labels_settled = 1'b0;
    line.add_packets = 0;
    for (int mfi = 0; mfi < 32; mfi++)
      for (int group = 0; group < GROUPS; group++) begin
        line.mst_valid[mfi][group] = 1'b0;
      end
    for (int group = 0; group < GROUPS; group++) begin
      line.restart_gfp(group);
      line.gfp_history[group] = '0;
    end
  endfunction

  // A fixed member carries payload from the second add packet start after
  // its configuration write, one packet after its labels and CTRL change, so
  // full source counts also mean settled labels.
  localparam real COUNT_POLL_US  = 250.0;
  localparam real COUNT_LIMIT_US = 40000.0;

  task automatic wait_source_counts();
    logic [15:0] counts;
    bit          complete [GROUPS];
    bit          all_complete;
    real         waited;
    for (int group = 0; group < GROUPS; group++)
      complete[group] = (line.group_size[group] == 0) || !line.group_fixed[group];
    waited = 0.0;
    do begin
      wait_us(COUNT_POLL_US);
      waited += COUNT_POLL_US;
      all_complete = 1'b1;
      for (int group = 0; group < GROUPS; group++) begin
        if (complete[group]) continue;
        spi.read(group_address(group, GROUP_COUNTS), counts);
        complete[group] = (counts[6:0] == 7'(line.group_size[group]));
        if (!complete[group]) all_complete = 1'b0;
      end
    end while (!all_complete && waited < COUNT_LIMIT_US);
    if (!all_complete) fail($sformatf("fixed groups short of payload members %0.0f us after provisioning", waited));
    line.labels_settled = 1'b1;
  endtask

  // Four fixed groups over all 63 members (16, 16, 15 and 16), each spread
  // over all eight banks, with SQ in reverse member order so that SQ and
  // column order differ.
  function automatic int fixed_group_of(int member);
    return (member + member / BANKS) % GROUPS;
  endfunction

  task automatic plan_fixed_groups(int max_spread);
    int sizes [GROUPS];
    int filled [GROUPS];
    for (int group = 0; group < GROUPS; group++) begin
      sizes[group] = 0;
      filled[group] = 0;
    end
    for (int member = 0; member < MEMBERS; member++) sizes[fixed_group_of(member)]++;
    for (int member = 0; member < MEMBERS; member++) begin
      int group;
      group = fixed_group_of(member);
      line.member_group[member] = group;
      line.member_sq[member] = sizes[group] - 1 - filled[group];
      line.member_label[member] = 1'b1;
      filled[group]++;
    end
    // Every third member trails by whole multiframes, so that its drop V5
    // and its BIP-2 result fall inside the add bus V5 row
    for (int member = 0; member < MEMBERS; member++) begin
      if (line.member_sq[member] == 0) line.member_delay[member] = 40 + max_spread;
      else if (line.member_sq[member] == 1) line.member_delay[member] = 40;
      else if (member % 3 == 0) line.member_delay[member] = VC12_BYTES * int'($urandom_range(1, (40 + max_spread) / VC12_BYTES));
      else line.member_delay[member] = 40 + int'($urandom_range(0, max_spread));
    end
    line.build_tables();
    line.start_far_end();
  endtask

  function automatic logic [15:0] member_config(int member);
    return 16'({1'b1, 1'b1, 6'(line.member_sq[member]), 3'(line.member_group[member])});
  endfunction

  task automatic provision(bit generated_groups);
    for (int group = 0; group < GROUPS; group++)
      if (line.group_size[group] > 0 && line.group_fixed[group] != generated_groups)
        spi.write(group_address(group, GROUP_CONFIG),
                  line.group_fixed[group] ? GROUP_FIXED : GROUP_LCAS | 16'(line.group_gid[group]) << 2);
    for (int member = 0; member < MEMBERS; member++)
      if (line.member_group[member] >= 0 && line.group_fixed[line.member_group[member]] != generated_groups)
        spi.write(member_address(member, MEMBER_CONFIG), member_config(member));
  endtask

  task automatic start_traffic();
    for (int group = 0; group < GROUPS; group++) begin
      switch_tx.group_on[group] = (line.group_size[group] > 0) && line.group_fixed[group];
      switch_rx.group_on[group] = (line.group_size[group] > 0);
      line.monitor_on[group] = (line.group_size[group] > 0) && line.group_fixed[group];
      switch_rx.lossy[group] = 1'b1;
      switch_rx.lossy_first[group] = 1'b1;
    end
    switch_tx.run_on = 1'b1;
    switch_tx.running = 1'b1;
    switch_rx.running = 1'b1;
  endtask

  task automatic wait_for_frames(int minimum, real limit_us, bit fixed_only = 1'b0);
    real waited;
    bit  ready;
    waited = 0.0;
    do begin
      wait_us(50.0);
      waited += 50.0;
      ready = 1'b1;
      for (int group = 0; group < GROUPS; group++)
        if (switch_rx.group_on[group] && (line.group_fixed[group] || !fixed_only)
            && switch_rx.frames_good[group] < minimum) ready = 1'b0;
    end while (!ready && waited < limit_us);
    if (!ready) fail($sformatf("fewer than %0d frames per group within %0.0f us", minimum, limit_us));
  endtask

  function automatic void report_traffic();
    for (int group = 0; group < GROUPS; group++)
      $display("group %0d: sent %0d, add side %0d (damaged %0d, lost %0d), received %0d, errored %0d, lost %0d",
               group, switch_tx.frames_sent[group], line.gfp_good[group], line.gfp_damaged[group],
               line.gfp_lost[group], switch_rx.frames_good[group], switch_rx.frames_error[group],
               switch_rx.frames_lost[group]);
  endfunction

  // Every group sent frames, and the add side carried them
  task automatic check_add_frames();
    for (int group = 0; group < GROUPS; group++) begin
      if (!line.monitor_on[group] || !line.group_fixed[group]) continue;
      if (line.gfp_good[group] == 0) fail($sformatf("no frame of group %0d on the add bus", group));
      if (line.gfp_state[group] != line.SYNC) fail($sformatf("add group %0d out of GFP sync", group));
    end
  endtask

  // Tables of the fixed groups as provisioned, and no write rejected
  task automatic check_group_counts();
    logic [15:0] counts;
    logic [15:0] status;
    for (int group = 0; group < GROUPS; group++) begin
      if (line.group_size[group] == 0 || !line.group_fixed[group]) continue;
      spi.read(group_address(group, GROUP_COUNTS), counts);
      spi.read(group_address(group, GROUP_STATUS), status);
      if (counts[6:0] != 7'(line.group_size[group]) || counts[14:8] != 7'(line.group_size[group]))
        fail($sformatf("group %0d of %0d members: %0d carry payload at the source, %0d read by the sink",
                       group, line.group_size[group], counts[6:0], counts[14:8]));
      if (status[GROUP_REJECTED]) fail($sformatf("group %0d: a configuration write was rejected", group));
    end
  endtask

  // No transmit frame was cut or lost for want of space
  task automatic check_source_clean();
    for (int group = 0; group < GROUPS; group++) begin
      if (!switch_tx.group_on[group]) continue;
      spi.expect_read(source_address(group, SOURCE_STATE), 16'(1 << SOURCE_OVERFLOW), 16'h0000);
      spi.expect_read(source_address(group, SOURCE_ABORTED), 16'hFFFF, 16'h0000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Receive counters
  // --------------------------------------------------------------------------
  localparam int  SINK_FRAMES      = 1;
  localparam int  SINK_HEC_ERRORS  = 2;
  localparam int  SINK_FCS_ERRORS  = 3;
  localparam int  SINK_DROPPED     = 4;
  localparam int  SINK_OVERSIZE    = 5;
  localparam int  SINK_OVERFLOWS   = 6;
  localparam int  SINK_NOT_BELOW   = 32767;
  localparam int  SINK_IN_FLIGHT   = 2;
  localparam real SINK_READ_NS     = 5300.0;
  localparam int  SINK_FRAME_WAIT  = 60000;
  localparam int  SINK_READ_TRIES  = 4;

  // Value of each counter as far as the bench knows it, exact unless a
  // check says otherwise
  int sink_known [GROUPS][SINK_OVERFLOWS + 1];
  int sink_fail_errors;
  bit sink_baseline_done;
  int sink_checks_open;

  initial begin
    for (int group = 0; group < GROUPS; group++)
      for (int offset = 0; offset <= SINK_OVERFLOWS; offset++) sink_known[group][offset] = 0;
    sink_baseline_done = 1'b0;
    sink_checks_open = 0;
  end

  function automatic logic [15:0] sink_address(int group, int offset);
    return REG_SINK + 16'(16 * group + offset);
  endfunction

  function automatic string sink_name(int offset);
    case (offset)
      SINK_FRAMES:     return "FRAMES";
      SINK_HEC_ERRORS: return "HEC_ERRORS";
      SINK_FCS_ERRORS: return "FCS_ERRORS";
      SINK_DROPPED:    return "DROPPED";
      SINK_OVERSIZE:   return "OVERSIZE";
      default:         return "OVERFLOWS";
    endcase
  endfunction

  // The counters wrap at 16 bits, so a bound is a distance from its low end
  function automatic void judge_sink(int group, int offset, logic [15:0] value, int low, int high, string when);
    logic [15:0] first;
    logic [15:0] last;
    logic [15:0] span;
    first = 16'(low);
    last = 16'(high);
    span = 16'(high - low);
    if (16'(value - first) <= span) return;
    if (high == low)
      fail($sformatf("group %0d %s reads %0d %s, %0d expected", group, sink_name(offset), value, when, first));
    else if (high - low >= SINK_NOT_BELOW)
      fail($sformatf("group %0d %s reads %0d %s, at least %0d expected", group, sink_name(offset), value,
                     when, first));
    else
      fail($sformatf("group %0d %s reads %0d %s, %0d to %0d expected", group, sink_name(offset), value,
                     when, first, last));
  endfunction

  task automatic expect_sink(int group, int offset, int low, int high, string when);
    logic [15:0] value;
    spi.read(sink_address(group, offset), value);
    judge_sink(group, offset, value, low, high, when);
  endtask

  task automatic expect_sink_errors(int group, string when);
    for (int offset = SINK_HEC_ERRORS; offset <= SINK_OVERFLOWS; offset++)
      expect_sink(group, offset, sink_known[group][offset], sink_known[group][offset], when);
  endtask

  // The chip counts a good frame when its end is queued, before the switch
  // can take it. The read starts as the switch takes a frame end and samples
  // the counter about 3 us later. The switch takes an end within 6 us of its
  // queueing, and the next end is queued at least one shortest frame (76
  // line bytes, 13 us at 21 members) later, so the count is exact. A read
  // that waited for another SPI access is repeated at the next frame.
  task automatic expect_sink_frames(int group, string when);
    logic [15:0] value;
    int          good;
    int          waited;
    realtime     start;
    for (int attempt = 0; attempt < SINK_READ_TRIES; attempt++) begin
      good = switch_rx.frames_good[group];
      waited = 0;
      while (switch_rx.frames_good[group] == good && waited < SINK_FRAME_WAIT) begin
        @(posedge line_clk);
        waited++;
      end
      if (switch_rx.frames_good[group] == good) begin
        fail($sformatf("group %0d delivered no frame to time its FRAMES read %s", group, when));
        return;
      end
      good = switch_rx.frames_good[group];
      start = $realtime;
      spi.read(sink_address(group, SINK_FRAMES), value);
      if ($realtime - start > SINK_READ_NS) continue;
      judge_sink(group, SINK_FRAMES, value, good, good, when);
      sink_known[group][SINK_FRAMES] = good;
      return;
    end
    fail($sformatf("group %0d FRAMES read %s was held up by other SPI accesses %0d times", group, when,
                   SINK_READ_TRIES));
  endtask

  // Bound while frames flow: every frame that the switch took is counted,
  // and the 63 data words of a queue and the 8 of the crossing hold at most
  // two more frame ends, since a frame takes at least 38 words
  task automatic expect_sink_frames_near(int group, int slack, string when);
    logic [15:0] value;
    int          first;
    int          last;
    first = switch_rx.frames_good[group];
    spi.read(sink_address(group, SINK_FRAMES), value);
    last = switch_rx.frames_good[group];
    judge_sink(group, SINK_FRAMES, value, first, last + slack, when);
  endtask

  // Members begin to carry payload at different add packet starts, and
  // until all do the sink sees part of the idle stream mixed with zeros,
  // which gives error counts that the bench does not model. The error
  // counters are therefore taken once frames flow, and must not move after.
  task automatic read_sink_errors(int group);
    logic [15:0] value;
    for (int offset = SINK_HEC_ERRORS; offset <= SINK_OVERFLOWS; offset++) begin
      spi.read(sink_address(group, offset), value);
      sink_known[group][offset] = int'(value);
    end
  endtask

  // Workload
  task automatic check_sink_window();
    for (int group = 0; group < GROUPS; group++) read_sink_errors(group);
    for (int group = 0; group < GROUPS; group++) expect_sink_frames(group, "in the measurement window");
    for (int group = 0; group < GROUPS; group++) expect_sink_errors(group, "in the measurement window");
    sink_checks_open--;
  endtask

  task automatic check_sink_drain();
    for (int group = 0; group < GROUPS; group++) begin
      expect_sink_frames_near(group, SINK_IN_FLIGHT, "while the shares drain");
      expect_sink_errors(group, "while the shares drain");
    end
    sink_checks_open--;
  endtask

  // Lcas run: the baseline is taken before the first marked byte can reach
  // a sink, which waits for members that trail by 408 bytes (1.5 ms)
  task automatic take_sink_baseline();
    for (int group = 0; group < GROUPS; group++) read_sink_errors(group);
    sink_baseline_done = 1'b1;
    sink_checks_open--;
  endtask

  task automatic expect_sink_event(int group, int offset, string when);
    wait (sink_baseline_done);
    sink_known[group][offset]++;
    expect_sink(group, offset, sink_known[group][offset], sink_known[group][offset], when);
  endtask

  // cHEC error: one count, and the lost frames count nowhere. OVERFLOWS is
  // left for the hold-off that starts meanwhile.
  task automatic check_sink_header_error(int group);
    expect_sink_event(group, SINK_HEC_ERRORS, "after its cHEC error");
    for (int offset = SINK_FCS_ERRORS; offset < SINK_OVERFLOWS; offset++)
      expect_sink(group, offset, sink_known[group][offset], sink_known[group][offset], "after its cHEC error");
    sink_checks_open--;
  endtask

  // Hold-off: each frame sent but neither taken good by the switch nor
  // dropped as oversize at the source was cut or dropped on the full queue
  int sink_hold_next [GROUPS];
  int sink_hold_good [GROUPS];

  function automatic void mark_sink_hold_off(int group);
    sink_hold_next[group] = switch_rx.next_index[group];
    sink_hold_good[group] = switch_rx.frames_good[group];
  endfunction

  function automatic void count_sink_overflows(int group);
    int source;
    int forwarded;
    source = switch_rx.source_of[group];
    forwarded = 0;
    for (int index = sink_hold_next[group]; index < switch_rx.next_index[group]; index++)
      if (stored_length(source, index) <= MAX_CLIENT) forwarded++;
    sink_known[group][SINK_OVERFLOWS] += forwarded - (switch_rx.frames_good[group] - sink_hold_good[group]);
  endfunction

  task automatic check_sink_hold_off(int group);
    wait (sink_baseline_done);
    expect_sink_errors(group, "after its hold-off");
    expect_sink_frames(group, "after its hold-off");
    sink_checks_open--;
  endtask

  // Failed member: its filler ends every later frame with rx_err, so no
  // good frame is queued once the read has passed the failure, at most
  // 1.7 ms after it at this group's delays and well inside the 2.5 ms wait.
  // Each rx_err frame that the switch took since counts in FCS_ERRORS, with
  // up to two more still queued. Filler that meets a core or payload header
  // gives cHEC or tHEC counts that the bench cannot predict, so those are
  // held only to their last known values.
  task automatic check_sink_member_fail(int group);
    logic [15:0] value;
    int          first;
    int          last;
    expect_sink(group, SINK_FRAMES, switch_rx.frames_good[group], switch_rx.frames_good[group],
                "after its member failed");
    first = switch_rx.frames_error[group] - sink_fail_errors;
    spi.read(sink_address(group, SINK_FCS_ERRORS), value);
    last = switch_rx.frames_error[group] - sink_fail_errors;
    judge_sink(group, SINK_FCS_ERRORS, value, sink_known[group][SINK_FCS_ERRORS] + first,
               sink_known[group][SINK_FCS_ERRORS] + last + SINK_IN_FLIGHT, "after its member failed");
    expect_sink(group, SINK_HEC_ERRORS, sink_known[group][SINK_HEC_ERRORS],
                sink_known[group][SINK_HEC_ERRORS] + SINK_NOT_BELOW, "after its member failed");
    expect_sink(group, SINK_DROPPED, sink_known[group][SINK_DROPPED],
                sink_known[group][SINK_DROPPED] + SINK_NOT_BELOW, "after its member failed");
    expect_sink(group, SINK_OVERSIZE, sink_known[group][SINK_OVERSIZE], sink_known[group][SINK_OVERSIZE],
                "after its member failed");
    expect_sink(group, SINK_OVERFLOWS, sink_known[group][SINK_OVERFLOWS], sink_known[group][SINK_OVERFLOWS],
                "after its member failed");
    sink_checks_open--;
  endtask

  // LCAS changes are hitless, so those groups count no error
  task automatic check_sink_groups(int first_group, int last_group, string when);
    for (int group = first_group; group <= last_group; group++) begin
      expect_sink_errors(group, when);
      expect_sink_frames(group, when);
    end
    sink_checks_open--;
  endtask

  // Before the LINE reset: exact where traffic is clean. The counts of the
  // group with a failed member still rise, so they are taken as they stand.
  task automatic take_sink_snapshot(int failed_group);
    logic [15:0] value;
    for (int group = 0; group < GROUPS; group++)
      for (int offset = SINK_HEC_ERRORS; offset <= SINK_OVERFLOWS; offset++) begin
        spi.read(sink_address(group, offset), value);
        if (group == failed_group && offset <= SINK_DROPPED) begin
          judge_sink(group, offset, value, sink_known[group][offset], sink_known[group][offset] + SINK_NOT_BELOW,
                     "before the LINE reset");
          sink_known[group][offset] = int'(value);
        end else begin
          judge_sink(group, offset, value, sink_known[group][offset], sink_known[group][offset],
                     "before the LINE reset");
        end
      end
    sink_checks_open--;
  endtask

  // After the LINE reset: the CORE keeps its counters. Drop bytes lost in
  // the reset damage frames in ways the bench cannot count, so cHEC, tHEC
  // and pFCS counts are held only to their values before it. A good frame
  // queued before the reset may be cut at the switch, so FRAMES can be one
  // above the switch's count besides the frames in flight.
  task automatic check_sink_line_reset();
    for (int group = 0; group < GROUPS; group++) begin
      expect_sink_frames_near(group, SINK_IN_FLIGHT + 1, "after the LINE reset");
      for (int offset = SINK_HEC_ERRORS; offset <= SINK_DROPPED; offset++)
        expect_sink(group, offset, sink_known[group][offset], sink_known[group][offset] + SINK_NOT_BELOW,
                    "after the LINE reset");
      for (int offset = SINK_OVERSIZE; offset <= SINK_OVERFLOWS; offset++)
        expect_sink(group, offset, sink_known[group][offset], sink_known[group][offset], "after the LINE reset");
    end
    sink_checks_open--;
  endtask

  // After a CORE reset nothing is provisioned, so every counter stays 0
  task automatic check_sink_cleared();
    for (int group = 0; group < GROUPS; group++)
      for (int offset = SINK_FRAMES; offset <= SINK_OVERFLOWS; offset++) begin
        expect_sink(group, offset, 0, 0, "after the CORE reset");
        sink_known[group][offset] = 0;
      end
    sink_checks_open--;
  endtask

  // --------------------------------------------------------------------------
  // Run spi
  // --------------------------------------------------------------------------
  task automatic spi_cs_n_glitch();
    logic [47:0] ignored;
    spi.transfer({8'h00, 8'h02, group_address(1, GROUP_CONFIG), GROUP_FIXED}, 13, ignored);
    spi.expect_read(group_address(1, GROUP_CONFIG), 16'h0007, 16'h0000);
  endtask

  function automatic logic [15:0] context_pattern(int member, int slice);
    return 16'hA5C3 ^ 16'(member * 257) ^ 16'(slice * 4097);
  endfunction

  // Every status bit of every member, delay fail included
  task automatic check_member_reset_values(string when);
    logic [15:0] status;
    for (int member = 0; member < MEMBERS; member++) begin
      spi.read(member_address(member, MEMBER_STATUS), status);
      if ((status & STATUS_ALL) != STATUS_UNPROVISIONED)
        fail($sformatf("member %0d status %h %s, %h expected (delay fail %b)", member, status & STATUS_ALL,
                       when, STATUS_UNPROVISIONED, status[MEMBER_DELAY_FAIL]));
    end
  endtask

  // Status of every member, group and the error monitor after a reset
  task automatic check_reset_values();
    check_member_reset_values("after rst_n");
    for (int group = 0; group < GROUPS; group++) begin
      for (int offset = 0; offset < 6; offset++)
        spi.expect_read(source_address(group, offset), 16'hFFFF, 16'h0000);
      spi.expect_read(source_address(group, SOURCE_FREE_BYTES), 16'hFFFF, 16'(SHARE_BYTES));
      spi.expect_read(source_address(group, SOURCE_STATE), 16'h0017, 16'h0000);
      for (int offset = 0; offset < 8; offset++)
        spi.expect_read(REG_SINK + 16'(16 * group + offset), 16'hFFFF, 16'h0000);
    end
    for (int group = GROUPS; group < ADDRESSES; group++) begin
      spi.expect_read(source_address(group, SOURCE_FREE_BYTES), 16'hFFFF, 16'h0000);
      spi.expect_read(REG_SINK + 16'(16 * group), 16'hFFFF, 16'h0000);
      spi.expect_read(group_address(group, GROUP_CONFIG), 16'hFFFF, NO_ANSWER);
    end
    spi.expect_read(REG_MONITOR_BIP, 16'hFFFF, 16'h0000);
    spi.expect_read(REG_MONITOR_CRC, 16'hFFFF, 16'h0000);
    spi.write(REG_MONITOR_MEMBER, 16'h002A);
    spi.expect_read(REG_MONITOR_MEMBER, 16'hFFFF, 16'h002A);
    spi.expect_read(REG_MONITOR_BIP, 16'hFFFF, 16'h0000);
  endtask

  task automatic run_spi();
    logic [15:0] data;

    // First frame in the first cycle after the reset ends
    pulse_reset(RESET_MIN_NS);
    spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
    spi.expect_read(REG_REVISION, 16'hFFFF, 16'h0001);
    spi.expect_read(16'h003F, 16'hFFFF, 16'h0000);
    spi.expect_read(UNANSWERED_ADDRESS, 16'hFFFF, NO_ANSWER);
    spi.expect_read(member_address(MEMBERS, MEMBER_CONFIG), 16'hFFFF, NO_ANSWER);
    spi.write(REG_SCRATCH, 16'h3C5A);
    spi.expect_read(REG_SCRATCH, 16'hFFFF, 16'h3C5A);
    spi.expect_read(receive_address(7, RX_STATE), 16'h001F, 16'h0013);
    spi.expect_read(REG_BIST_STATUS, 16'h0007, 16'h0000);
    check_reset_values();

    // A transfer to an address that has no group changes no group
    switch_tx.send_stray(GROUPS + 1, 20);
    for (int group = 0; group < GROUPS; group++) begin
      for (int offset = 0; offset < 6; offset++)
        spi.expect_read(source_address(group, offset), 16'hFFFF, 16'h0000);
      spi.expect_read(source_address(group, SOURCE_FREE_BYTES), 16'hFFFF, 16'(SHARE_BYTES));
      spi.expect_read(source_address(group, SOURCE_STATE), 16'h0007, 16'h0000);
    end

    // Group registers of groups 4 to 7 do not alias those of 0 to 3
    spi.write(group_address(GROUPS + 1, GROUP_CONFIG), GROUP_FIXED);
    spi.expect_read(group_address(GROUPS + 1, GROUP_CONFIG), 16'hFFFF, NO_ANSWER);
    spi.expect_read(group_address(1, GROUP_CONFIG), 16'h0007, 16'h0000);

    // A member configuration naming group 4 to 7 is ignored, and sets the
    // rejected bit of the group that the member is in
    spi.write(member_address(5, MEMBER_CONFIG), 16'h0555);
    spi.expect_read(member_address(5, MEMBER_CONFIG), 16'h07FF, 16'h0000);
    spi.expect_read(group_address(0, GROUP_STATUS), 16'(1 << GROUP_REJECTED), 16'(1 << GROUP_REJECTED));
    spi.write(group_address(0, GROUP_STATUS), 16'(1 << GROUP_REJECTED));
    spi.expect_read(group_address(0, GROUP_STATUS), 16'(1 << GROUP_REJECTED), 16'h0000);

    // Member and group configuration
    spi.write(member_address(5, MEMBER_CONFIG), 16'h0553);
    spi.write(group_address(3, GROUP_CONFIG), GROUP_LCAS);
    spi.expect_read(member_address(5, MEMBER_CONFIG), 16'h07FF, 16'h0553);
    spi.expect_read(group_address(3, GROUP_CONFIG), 16'h0003, GROUP_LCAS);
    spi.write(member_address(5, MEMBER_CONFIG), 16'h0000);
    spi.write(group_address(3, GROUP_CONFIG), 16'h0000);

    // Context words of members whose sink is disabled, while the sinks of
    // the next members are tracked by the drop slots around them
    plan_fixed_groups(100);
    for (int member = 4; member < 12; member++)
      spi.write(member_address(member, MEMBER_CONFIG), member_config(member));
    spi.write(group_address(0, GROUP_CONFIG), GROUP_FIXED);
    for (int member = 0; member < 4; member++)
      for (int slice = 0; slice < 4; slice++)
        spi.write(REG_CONTEXT + 16'(4 * member + slice), context_pattern(member, slice));
    wait_us(200.0);
    for (int member = 0; member < 4; member++)
      for (int slice = 0; slice < 4; slice++)
        spi.expect_read(REG_CONTEXT + 16'(4 * member + slice), 16'hFFFF, context_pattern(member, slice));

    // A frame cut short is ignored, and the next one works
    spi_cs_n_glitch();
    spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);

    // Register access after each soft reset, in the first frame after it;
    // the LINE reset is still running during that frame. The CORE reset
    // comes while members 4 to 11 have their sinks enabled, and leaves every
    // member unprovisioned for the LINE reset, which keeps CORE registers.
    // The add bus restarts its frames after either reset, which the lcas run
    // checks, so the add checks stop here.
    line.hold_add();
    for (int domain = 0; domain < 2; domain++) begin
      spi.write(group_address(2, GROUP_CONFIG), GROUP_FIXED);
      spi.write(REG_SOFT_RESET, 16'(1 << domain));
      spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
      spi.expect_read(group_address(2, GROUP_CONFIG), 16'h0003, (domain == 0) ? 16'h0000 : GROUP_FIXED);
      check_member_reset_values((domain == 0) ? "after the CORE reset" : "after the LINE reset");
    end
    spi.read(REG_SOFT_RESET, data);
    if (data != 16'h0000) fail($sformatf("SOFT_RESET reads %h", data));
  endtask

  // --------------------------------------------------------------------------
  // Run bist
  // --------------------------------------------------------------------------
  task automatic bist_pass(int max_polls);
    logic [15:0] status;
    int          polls;
    spi.write(REG_BIST_CONTROL, 16'h0001);
    polls = 0;
    do begin
      wait_us(20.0);
      spi.read(REG_BIST_STATUS, status);
      polls++;
    end while (status[1] == 1'b0 && polls < max_polls);
    if (status[2:0] != 3'b010) fail($sformatf("memory BIST status %b after %0d polls", status[2:0], polls));
    spi.expect_read(REG_BIST_FAIL_MAP, 16'h3FFF, 16'h0000);
  endtask

  task automatic run_bist();
    logic [15:0] status;
    pulse_reset(RESET_MIN_NS);
    bist_pass(200);

    // Reset in mid BIST, then a full pass
    spi.write(REG_BIST_CONTROL, 16'h0001);
    wait_us(15.0);
    spi.read(REG_BIST_STATUS, status);
    if (status[0] != 1'b1) fail("memory BIST not running 15 us after its start");
    pulse_reset(RESET_MIN_NS);
    spi.expect_read(REG_BIST_STATUS, 16'h0007, 16'h0000);
    bist_pass(200);
  endtask

  // --------------------------------------------------------------------------
  // Run workload
  // --------------------------------------------------------------------------
  localparam real WINDOW_US   = 2000.0;
  localparam int  BIP_GROUP   = 1;
  localparam int  SHORT_GROUP = 2;

  task automatic run_workload();
    longint window_start;
    real    fill;
    int     negative_member;
    int     positive_member;
    int     bip_member;

    pulse_reset(RESET_MIN_NS);
    plan_fixed_groups(420);
    switch_tx.length_mode[0] = switch_tx.LENGTH_LONGEST;
    switch_tx.length_mode[SHORT_GROUP] = switch_tx.LENGTH_SHORT;
    provision(1'b0);
    wait_source_counts();
    start_traffic();
    wait_for_frames(1, 6000.0);

    // A selection of an address that has no group gives no word. The group
    // with the same low address bits is held off first, so that its queue
    // holds words that a wrong decode would deliver.
    switch_rx.paused[SHORT_GROUP] = 1'b1;
    wait_us(15.0);
    switch_rx.select_stray(GROUPS + SHORT_GROUP, 20);
    switch_rx.paused[SHORT_GROUP] = 1'b0;

    // One BIP-2 block error on every member, each answered by one REI on
    // its own member only
    bip_member = line.sq_member[BIP_GROUP][0];
    spi.write(REG_MONITOR_MEMBER, 16'(bip_member));
    spi.write(REG_MONITOR_BIP, 16'h0000);
    spi.write(REG_MONITOR_CRC, 16'h0000);
    for (int member = 0; member < MEMBERS; member++) begin
      spi.write(receive_address(member, RX_ALARMS), ALARMS_ALL);
      line.bip_flip[member] = 1'b1;
    end
    for (int poll = 0; poll < 20 && line.bip_flips < MEMBERS; poll++) wait_us(50.0);
    if (line.bip_flips != MEMBERS) fail($sformatf("%0d of %0d BIP-2 errors sent", line.bip_flips, MEMBERS));
    wait_us(100.0);
    for (int member = 0; member < MEMBERS; member++)
      spi.expect_read(receive_address(member, RX_ALARMS), 16'h001F, ALARM_BIP_ERROR);

    // Measurement window, with one negative and one positive TU-12
    // justification on members of two groups
    line.fill_on = 1'b1;
    window_start = $time;
    negative_member = line.sq_member[2][1];
    positive_member = line.sq_member[3][0];
    spi.write(receive_address(negative_member, RX_ALARMS), ALARMS_ALL);
    spi.write(receive_address(positive_member, RX_ALARMS), ALARMS_ALL);
    sink_checks_open++;
    fork
      check_sink_window();
    join_none
    line.just_negative[negative_member] = 1'b1;
    wait_us(WINDOW_US / 2.0);
    line.just_positive[positive_member] = 1'b1;
    wait_us(WINDOW_US / 2.0);
    line.fill_on = 1'b0;
    fill = (line.fill_total > 0) ? 100.0 * real'(line.fill_client) / real'(line.fill_total) : 0.0;
    $display("FIGURE payload_fill_pct %0.2f", fill);
    $display("FIGURE first_frame_ns %0d", switch_rx.first_frame_ns);
    $display("FIGURE window_start_ns %0d", window_start);
    $display("FIGURE window_end_ns %0d", $time);
    $display("FIGURE cycles %0d", core_cycles);
    wait (sink_checks_open == 0);

    report_traffic();
    check_add_frames();
    check_group_counts();
    check_source_clean();
    if (fill < 99.0) fail($sformatf("payload fill %0.2f%% under 99%%", fill));
    if (line.justifications != 2) fail($sformatf("%0d of 2 justifications made", line.justifications));
    spi.expect_read(receive_address(negative_member, RX_ALARMS), ALARMS_ALL, 16'h0000);
    spi.expect_read(receive_address(positive_member, RX_ALARMS), ALARMS_ALL, 16'h0000);
    if (switch_tx.crossing_bursts == 0) fail("no transmit burst ran from one frame into the next");
    for (int group = 0; group < GROUPS; group++)
      if (switch_rx.frames_good[group] < 2)
        fail($sformatf("group %0d delivered %0d frames", group, switch_rx.frames_good[group]));

    // Each block error is seen once, and answered by one REI on its member
    spi.expect_read(REG_MONITOR_MEMBER, 16'hFFFF, 16'(bip_member));
    spi.expect_read(REG_MONITOR_BIP, 16'hFFFF, 16'h0001);
    spi.expect_read(REG_MONITOR_CRC, 16'hFFFF, 16'h0000);
    if (line.rei_seen != MEMBERS)
      fail($sformatf("REI sent %0d times after %0d BIP-2 errors", line.rei_seen, MEMBERS));
    for (int member = 0; member < MEMBERS; member++)
      if (line.rei_count[member] != 1)
        fail($sformatf("REI sent %0d times on member %0d after one BIP-2 error", line.rei_count[member], member));
    sink_checks_open++;
    fork
      check_sink_drain();
    join_none
    drain_sources();
    wait (sink_checks_open == 0);
  endtask

  // A fixed group starts at a packet start that every member has written,
  // and its read then waits at each position for its slowest member. Once
  // payload flows, the sink finds SYNC at the same stream byte as the add
  // checker, so it must do so after the slowest member has brought that
  // round to the drop side, and within 200 us of it. That covers the poll
  // and the read lag, and is less than one longest frame of these groups.
  localparam real START_POLL_US  = 20.0;
  localparam real START_SLACK_US = 200.0;
  localparam real START_LIMIT_US = 40000.0;

  bit deskew_start_done;

  task automatic check_deskew_start();
    logic [15:0] state;
    bit          synced [GROUPS];
    int          open_groups;
    real         waited;
    open_groups = 0;
    for (int group = 0; group < GROUPS; group++) begin
      synced[group] = !(line.group_size[group] > 0 && line.group_fixed[group]);
      if (!synced[group]) open_groups++;
    end
    waited = 0.0;
    while (open_groups > 0 && waited < START_LIMIT_US) begin
      wait_us(START_POLL_US);
      waited += START_POLL_US;
      for (int group = 0; group < GROUPS; group++) begin
        if (synced[group]) continue;
        spi.read(REG_SINK + 16'(16 * group), state);
        if (state[1:0] == 2'd2) begin
          synced[group] = 1'b1;
          open_groups--;
          check_group_start(group, $realtime);
        end
      end
    end
    if (open_groups > 0) fail($sformatf("%0d fixed groups not in GFP sync %0.0f us after provisioning", open_groups, waited));
    deskew_start_done = 1'b1;
  endtask

  function automatic void check_group_start(int group, realtime synced);
    realtime slowest;
    slowest = 0;
    for (int member = 0; member < MEMBERS; member++) begin
      if (line.member_group[member] != group) continue;
      if (line.sync_seen[member] == 0)
        fail($sformatf("group %0d in GFP sync at %0t, before member %0d brought the round of the add side's SYNC",
                       group, synced, member));
      else if (line.sync_seen[member] > slowest) slowest = line.sync_seen[member];
    end
    if (slowest > 0)
      $display("group %0d in GFP sync %0.1f us after its slowest member brought the round of the add side's SYNC",
               group, (synced - slowest) / 1000.0);
    if (slowest > 0 && synced - slowest > START_SLACK_US * 1000.0)
      fail($sformatf("group %0d in GFP sync %0.1f us after its slowest member brought the round of the add side's SYNC",
                     group, (synced - slowest) / 1000.0));
  endfunction

  // The switch finishes its open frames and starts no new one. Once every
  // share is empty again, each group has stored and sent every frame.
  localparam real DRAIN_LIMIT_US = 8000.0;

  task automatic drain_sources();
    logic [15:0] free;
    bit          drained;
    real         waited;
    switch_tx.run_on = 1'b0;
    waited = 0.0;
    do begin
      wait_us(COUNT_POLL_US);
      waited += COUNT_POLL_US;
      drained = 1'b1;
      for (int group = 0; group < GROUPS; group++) begin
        if (!switch_tx.group_on[group]) continue;
        spi.read(source_address(group, SOURCE_FREE_BYTES), free);
        if (free != 16'(SHARE_BYTES)) drained = 1'b0;
      end
    end while (!drained && waited < DRAIN_LIMIT_US);
    if (!drained) fail($sformatf("source shares not empty %0.0f us after the switch stopped", waited));
    wait_us(50.0);
    for (int group = 0; group < GROUPS; group++) begin
      if (!switch_tx.group_on[group]) continue;
      spi.expect_read(source_address(group, SOURCE_FRAMES_IN), 16'hFFFF, 16'(switch_tx.frames_sent[group]));
      spi.expect_read(source_address(group, SOURCE_FRAMES_SENT), 16'hFFFF, 16'(switch_tx.frames_sent[group]));
      for (int offset = 3; offset < 6; offset++)
        spi.expect_read(source_address(group, offset), 16'hFFFF, 16'h0000);
      spi.expect_read(source_address(group, SOURCE_FREE_BYTES), 16'hFFFF, 16'(SHARE_BYTES));
      spi.expect_read(source_address(group, SOURCE_STATE), 16'h0017, 16'h0000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run narrow: a group of one member beside a group of 62
  // --------------------------------------------------------------------------
  localparam int  NARROW_GROUP    = 0;
  localparam int  WIDE_GROUP      = 1;
  localparam int  NARROW_MEMBER   = 0;
  localparam int  NARROW_SPREAD   = 140;
  localparam int  NARROW_FRAMES   = 24;
  localparam real NARROW_LIMIT_US = 12000.0;
  localparam real QUEUE_POLL_US   = 20.0;

  bit narrow_polling;
  bit narrow_poll_done;
  int queue_peak [GROUPS];

  // Member 0 alone in group 0 and the other 62 in group 1, with SQ in
  // reverse member order and delays spread over one multiframe
  task automatic plan_narrow_groups();
    int filled;
    filled = 0;
    for (int member = 0; member < MEMBERS; member++) begin
      line.member_label[member] = 1'b1;
      if (member == NARROW_MEMBER) begin
        line.member_group[member] = NARROW_GROUP;
        line.member_sq[member] = 0;
      end else begin
        line.member_group[member] = WIDE_GROUP;
        line.member_sq[member] = MEMBERS - 2 - filled;
        filled++;
      end
      line.member_delay[member] = 40 + int'($urandom_range(0, NARROW_SPREAD));
    end
    line.build_tables();
    line.start_far_end();
  endtask

  // Queue depth from SINK_STATE, sampled while traffic flows
  task automatic poll_queue_depth();
    logic [15:0] state;
    for (int group = 0; group < GROUPS; group++) queue_peak[group] = 0;
    while (narrow_polling) begin
      for (int group = NARROW_GROUP; group <= WIDE_GROUP; group++) begin
        spi.read(sink_address(group, 0), state);
        if (int'(state[9:3]) > queue_peak[group]) queue_peak[group] = int'(state[9:3]);
      end
      wait_us(QUEUE_POLL_US);
    end
    narrow_poll_done = 1'b1;
  endtask

  task automatic run_narrow();
    int  good_start      [GROUPS];
    int  lost_start      [GROUPS];
    int  errored_start   [GROUPS];
    int  transfers_start [GROUPS];
    int  ends_start      [GROUPS];
    int  transfers       [GROUPS];
    int  empty_ends      [GROUPS];
    bit  enough;
    real waited;

    pulse_reset(RESET_MIN_NS);
    plan_narrow_groups();
    switch_tx.length_mode[NARROW_GROUP] = switch_tx.LENGTH_SHORT;
    switch_tx.length_mode[WIDE_GROUP] = switch_tx.LENGTH_LONGEST;
    provision(1'b0);
    wait_source_counts();
    start_traffic();
    wait_for_frames(1, 6000.0);

    // Counts from the first delivered frame of both groups on
    for (int group = NARROW_GROUP; group <= WIDE_GROUP; group++) begin
      read_sink_errors(group);
      good_start[group] = switch_rx.frames_good[group];
      lost_start[group] = switch_rx.frames_lost[group];
      errored_start[group] = switch_rx.frames_error[group];
      transfers_start[group] = switch_rx.transfers[group];
      ends_start[group] = switch_rx.empty_ends[group];
    end
    narrow_polling = 1'b1;
    narrow_poll_done = 1'b0;
    fork
      poll_queue_depth();
    join_none

    waited = 0.0;
    do begin
      wait_us(50.0);
      waited += 50.0;
      enough = 1'b1;
      for (int group = NARROW_GROUP; group <= WIDE_GROUP; group++)
        if (switch_rx.frames_good[group] - good_start[group] < NARROW_FRAMES) enough = 1'b0;
    end while (!enough && waited < NARROW_LIMIT_US);
    if (!enough) fail($sformatf("fewer than %0d frames per group within %0.0f us", NARROW_FRAMES, waited));
    narrow_polling = 1'b0;
    wait (narrow_poll_done);

    for (int group = NARROW_GROUP; group <= WIDE_GROUP; group++) begin
      transfers[group] = switch_rx.transfers[group] - transfers_start[group];
      empty_ends[group] = switch_rx.empty_ends[group] - ends_start[group];
      $display("group %0d of %0d members: %0d frames, %0d transfers, %0d ended on an empty queue, %0d words at most",
               group, line.group_size[group], switch_rx.frames_good[group] - good_start[group],
               transfers[group], empty_ends[group], queue_peak[group]);
    end
    $display("FIGURE queue_empty_ends %0d", empty_ends[NARROW_GROUP]);
    $display("FIGURE queue_empty_ends_wide %0d", empty_ends[WIDE_GROUP]);
    $display("FIGURE queue_peak_words_wide %0d", queue_peak[WIDE_GROUP]);
    $display("first frame delivered at %0d ns", switch_rx.first_frame_ns);

    // The one-member group holds about 15 ms of short frames in its share,
    // so the run ends with frames in flight instead of draining them
    report_traffic();
    check_add_frames();
    check_group_counts();
    check_source_clean();
    if (empty_ends[NARROW_GROUP] == 0)
      fail($sformatf("no transfer of group %0d ended on the word that empties its queue", NARROW_GROUP));
    for (int group = NARROW_GROUP; group <= WIDE_GROUP; group++) begin
      expect_sink(group, SINK_OVERFLOWS, 0, 0, "at the end");
      expect_sink_errors(group, "at the end");
      expect_sink_frames(group, "at the end");
      if (switch_rx.frames_lost[group] != lost_start[group])
        fail($sformatf("group %0d lost %0d frames after its first", group,
                       switch_rx.frames_lost[group] - lost_start[group]));
      if (switch_rx.frames_error[group] != errored_start[group])
        fail($sformatf("group %0d delivered %0d frames with rx_err after its first", group,
                       switch_rx.frames_error[group] - errored_start[group]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run lcas: resets from a random start, far-end LCAS, errors, and a reset
  // of each domain alone in mid traffic
  // --------------------------------------------------------------------------
  task automatic sweep_spi_crossing();
    for (int offset = 0; offset < 16; offset++) begin
      fork
        spi.write(group_address(1, GROUP_CONFIG), GROUP_FIXED);
        begin
          repeat (40) @(posedge spi_clk);
          repeat (offset) @(posedge core_clk);
          pulse_reset(RESET_MIN_NS);
        end
      join
      spi.expect_read(group_address(1, GROUP_CONFIG), 16'h0003, 16'h0000);
      spi.write(group_address(1, GROUP_CONFIG), GROUP_FIXED);
      spi.expect_read(group_address(1, GROUP_CONFIG), 16'h0003, GROUP_FIXED);
    end
  endtask

  task automatic sweep_transmit_crossing();
    int waited;
    for (int offset = 0; offset < 12; offset++) begin
      waited = 0;
      while (tx_enb_n !== 1'b0 && waited < 2000) begin
        @(posedge line_clk);
        waited++;
      end
      if (tx_enb_n !== 1'b0) fail("the switch found no transmit space after a reset");
      @(posedge line_clk);
      repeat (offset) @(posedge core_clk);
      pulse_reset(RESET_MIN_NS);
      spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
    end
  endtask

  // Groups 0 and 1 loop back as fixed groups, small enough to be
  // provisioned before the first add packet starts, and the six members left
  // over stay unequipped. Groups 2 and 3 come from the far end's own LCAS
  // sources. Group 3 adds a member that arrives 408 bytes (1.5 ms) later
  // than the rest, and group 2 removes one. Both changes are sent in the
  // CTRL words of packet 1 and take effect at packet 2.
  localparam int LCAS_ADD_GROUP    = 3;
  localparam int LCAS_REMOVE_GROUP = 2;
  localparam int LCAS_ADD_SIZE     = 9;
  localparam int LCAS_REMOVE_SIZE  = 6;
  localparam int FIXED_GROUPS      = 2;
  localparam int FIXED_SIZES [FIXED_GROUPS] = '{21, 20};

  // LCAS members in SQ order. The last member of the adding group joins,
  // SQ 1 of the other group leaves, and two neighbouring columns share a
  // sequence. The far end of group 2 numbers its packets one MFI below that
  // of group 3, so a sink that counted an on-time member of group 3 in group
  // 2 would miss its packet at every boundary of group 2. The joining member
  // trails by a packet and is not checked this way.
  localparam int LCAS_ADD_MEMBERS [LCAS_ADD_SIZE + 1] = '{5, 11, 41, 23, 29, 35, 47, 53, 59, 17};
  localparam int LCAS_REMOVE_MEMBERS [LCAS_REMOVE_SIZE] = '{26, 4, 8, 14, 20, 21};

  int joining;
  int leaving;

  task automatic plan_lcas_groups();
    int lcas_add [LCAS_ADD_SIZE + 1];
    int lcas_remove [LCAS_REMOVE_SIZE];
    bit in_lcas [MEMBERS];
    lcas_add = LCAS_ADD_MEMBERS;
    lcas_remove = LCAS_REMOVE_MEMBERS;
    for (int member = 0; member < MEMBERS; member++) in_lcas[member] = 1'b0;
    for (int rank = 0; rank <= LCAS_ADD_SIZE; rank++) in_lcas[lcas_add[rank]] = 1'b1;
    for (int rank = 0; rank < LCAS_REMOVE_SIZE; rank++) in_lcas[lcas_remove[rank]] = 1'b1;
    for (int group = 0; group < GROUPS; group++) line.group_size[group] = 0;
    for (int member = 0; member < MEMBERS; member++) begin
      line.member_label[member] = 1'b1;
      line.generated[member] = 1'b0;
      if (!in_lcas[member]) begin
        int group;
        group = -1;
        for (int candidate = 0; candidate < FIXED_GROUPS; candidate++)
          if (line.group_size[candidate] < FIXED_SIZES[candidate]) begin
            group = candidate;
            break;
          end
        line.member_group[member] = group;
        line.member_delay[member] = 40 + int'($urandom_range(0, 300));
        if (group < 0) begin
          line.member_label[member] = 1'b0;
        end else begin
          line.member_sq[member] = line.group_size[group];
          line.group_size[group]++;
          // SQ 1 of each fixed group trails SQ 0 by the full 408 bytes
          if (line.member_sq[member] == 0) line.member_delay[member] = 40;
          if (line.member_sq[member] == 1) line.member_delay[member] = 40 + 408;
        end
      end
    end

    // Packet 0: the joining member sends ADD; packet 1: it takes EOS
    joining = lcas_add[LCAS_ADD_SIZE];
    for (int rank = 0; rank <= LCAS_ADD_SIZE; rank++) begin
      int member;
      member = lcas_add[rank];
      line.member_group[member] = LCAS_ADD_GROUP;
      line.member_sq[member] = rank;
      line.member_delay[member] = (rank == LCAS_ADD_SIZE) ? 40 + 408 : 40 + int'($urandom_range(0, 8));
      line.generated[member] = 1'b1;
      line.gen_ctrl[member] = (rank == LCAS_ADD_SIZE - 1) ? CTRL_EOS : (rank == LCAS_ADD_SIZE) ? CTRL_ADD : CTRL_NORM;
      line.gen_sq[member] = 6'(rank);
    end

    // Packet 1: SQ 1 of the other group leaves, the ones above move down
    leaving = lcas_remove[1];
    for (int rank = 0; rank < LCAS_REMOVE_SIZE; rank++) begin
      int member;
      member = lcas_remove[rank];
      line.member_group[member] = LCAS_REMOVE_GROUP;
      line.member_sq[member] = rank;
      line.member_delay[member] = 40 + int'($urandom_range(0, 200));
      line.generated[member] = 1'b1;
      line.gen_ctrl[member] = (rank == LCAS_REMOVE_SIZE - 1) ? CTRL_EOS : CTRL_NORM;
      line.gen_sq[member] = 6'(rank);
    end
    for (int member = 0; member < MEMBERS; member++) begin
      line.gen_next_ctrl[member] = line.gen_ctrl[member];
      line.gen_next_sq[member] = line.gen_sq[member];
    end
    line.group_fixed[LCAS_ADD_GROUP] = 1'b0;
    line.group_fixed[LCAS_REMOVE_GROUP] = 1'b0;
    line.group_gid[LCAS_ADD_GROUP] = 1'b1;
    line.build_tables();
    line.start_far_end();
    switch_rx.source_of[LCAS_ADD_GROUP] = GROUPS + LCAS_ADD_GROUP;
    switch_rx.source_of[LCAS_REMOVE_GROUP] = GROUPS + LCAS_REMOVE_GROUP;

    // The reset took the next frame from the switch's own count of these
    // groups, which the far end's frames do not follow, so checking
    // restarts from the far end's count.
    for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++)
      switch_rx.next_index[group] = int'(frames_started[switch_rx.source_of[group]]);
  endtask

  task automatic stage_lcas_changes();
    int above;
    line.gen_next_ctrl[line.sq_member[LCAS_ADD_GROUP][LCAS_ADD_SIZE - 1]] = CTRL_NORM;
    line.gen_next_ctrl[joining] = CTRL_EOS;
    line.gen_next_ctrl[leaving] = CTRL_IDLE;
    line.gen_next_sq[leaving] = 6'd63;
    for (int rank = 2; rank < LCAS_REMOVE_SIZE; rank++) begin
      above = line.sq_member[LCAS_REMOVE_GROUP][rank];
      line.gen_next_sq[above] = 6'(rank - 1);
    end
  endtask

  task automatic wait_for_mark(int group);
    int waited;
    waited = 0;
    while (line.mark_request[group] != line.MARK_NONE && waited < 2000) begin
      wait_us(1.0);
      waited++;
    end
    if (line.mark_request[group] != line.MARK_NONE) fail($sformatf("group %0d never sent a frame to mark", group));
  endtask

  localparam real ERROR_POLL_US  = 50.0;
  localparam real ERROR_LIMIT_US = 4000.0;

  // The marked frame and the next one reach the switch within about 2 ms
  task automatic wait_for_recovery(int group);
    real waited;
    waited = 0.0;
    while (switch_rx.lossy[group] && waited < ERROR_LIMIT_US) begin
      wait_us(ERROR_POLL_US);
      waited += ERROR_POLL_US;
    end
    if (switch_rx.lossy[group]) fail($sformatf("group %0d delivered no good frame %0.0f us after its error", group, waited));
  endtask

  task automatic wait_for_error_frame(int group);
    real waited;
    waited = 0.0;
    while (switch_rx.error_frame[group] >= 0 && waited < ERROR_LIMIT_US) begin
      wait_us(ERROR_POLL_US);
      waited += ERROR_POLL_US;
    end
    if (switch_rx.error_frame[group] >= 0) fail($sformatf("the pFCS frame of group %0d never arrived", group));
  endtask

  // The far end replaces idle frames of a fixed group with two client
  // frames over 1,600 bytes and eight payload areas of 1 to 8 bytes. The
  // switch stops sending to the group first, so the chip sends only idle
  // frames once every frame that the switch finished has been on the add
  // bus. Each oversize frame arrives as its first 1,600 bytes with rx_err,
  // the short ones not at all, and the group's next frame arrives whole.
  localparam real INSERT_POLL_US  = 10.0;
  localparam real INSERT_LIMIT_US = 3000.0;

  task automatic send_far_end_frames(int group);
    logic [15:0] state;
    int          errors_before;
    int          lost_before;
    int          good_before;
    real         waited;

    // Chip source idle
    switch_tx.group_on[group] = 1'b0;
    waited = 0.0;
    while ((switch_tx.active_group == group
            || next_forwarded(group, line.gfp_next[group]) < switch_tx.current_frame(group))
           && waited < INSERT_LIMIT_US) begin
      wait_us(INSERT_POLL_US);
      waited += INSERT_POLL_US;
    end
    if (waited >= INSERT_LIMIT_US)
      fail($sformatf("add group %0d still sends frames %0.0f us after the switch stopped", group, waited));

    // Far-end frames in place of idle frames
    errors_before = switch_rx.frames_error[group];
    lost_before = switch_rx.frames_lost[group];
    line.plan_insert(group);
    switch_rx.oversize_source[group] = GROUPS + group;
    switch_rx.oversize_before[group] = next_forwarded(group, switch_tx.current_frame(group));
    switch_rx.oversize_next[group] = line.insert_first;
    switch_rx.oversize_end[group] = line.insert_first + line.INSERT_OVERSIZE;
    waited = 0.0;
    while ((line.insert_armed || line.insert_sent < line.insert_length) && waited < INSERT_LIMIT_US) begin
      wait_us(INSERT_POLL_US);
      waited += INSERT_POLL_US;
    end
    if (line.insert_armed || line.insert_sent < line.insert_length)
      fail($sformatf("far end sent %0d of its %0d bytes on group %0d", line.insert_sent, line.insert_length,
                     group));
    switch_tx.group_on[group] = 1'b1;

    // Delivery, counters and delineation
    waited = 0.0;
    while (switch_rx.oversize_next[group] < switch_rx.oversize_end[group] && waited < ERROR_LIMIT_US) begin
      wait_us(ERROR_POLL_US);
      waited += ERROR_POLL_US;
    end
    if (switch_rx.oversize_next[group] < switch_rx.oversize_end[group])
      fail($sformatf("group %0d delivered %0d of %0d oversize frames", group,
                     switch_rx.oversize_next[group] - line.insert_first, line.INSERT_OVERSIZE));
    good_before = switch_rx.frames_good[group];
    wait (sink_baseline_done);
    sink_known[group][SINK_OVERSIZE] += line.INSERT_OVERSIZE;
    sink_known[group][SINK_DROPPED] += line.SHORT_AREAS;
    expect_sink_frames(group, "after the far-end oversize and short frames");
    expect_sink_errors(group, "after the far-end oversize and short frames");
    spi.read(sink_address(group, 0), state);
    if (state[1:0] != 2'd2)
      fail($sformatf("group %0d sink state %0d after the short frames, SYNC expected", group, state[1:0]));
    if (switch_rx.frames_error[group] - errors_before != line.INSERT_OVERSIZE
        || switch_rx.frames_lost[group] != lost_before || switch_rx.frames_good[group] == good_before)
      fail($sformatf("group %0d after the far-end frames: %0d frames with rx_err, %0d lost, %0d good",
                     group, switch_rx.frames_error[group] - errors_before,
                     switch_rx.frames_lost[group] - lost_before, switch_rx.frames_good[group] - good_before));
  endtask

  // Each fixed group takes its errors in turn, so that every loss is
  // counted against the error that caused it
  task automatic inject_errors();
    int failed_member;
    int frames_before [GROUPS];

    sink_checks_open++;
    fork
      take_sink_baseline();
    join_none

    fork
      begin
        int lost_before;

        // pFCS: one client byte of group 0 changed, that frame ends with rx_err
        line.mark_request[0] = line.MARK_CLIENT;
        wait_for_mark(0);
        switch_rx.error_frame[0] = line.marked_frame[0];
        wait_for_error_frame(0);
        expect_sink_event(0, SINK_FCS_ERRORS, "after its pFCS error");

        // tHEC: that frame of group 0 is discarded
        lost_before = switch_rx.frames_lost[0];
        line.mark_request[0] = line.MARK_TYPE;
        switch_rx.lossy[0] = 1'b1;
        wait_for_mark(0);
        switch_rx.lossy_until[0] = line.marked_frame[0];
        wait_for_recovery(0);
        if (switch_rx.frames_lost[0] - lost_before != 1)
          fail($sformatf("group 0 lost %0d frames after a tHEC error, 1 expected",
                         switch_rx.frames_lost[0] - lost_before));
        sink_known[0][SINK_DROPPED]++;
        expect_sink_errors(0, "after its tHEC error");
        expect_sink_frames(0, "after its tHEC error");

        // Oversize and short frames from the far end
        send_far_end_frames(0);
      end
      begin
        int lost_before;
        int errors_before;

        // CRC-3: one packet of a member of group 1 is discarded, its data stay
        spi.write(receive_address(line.sq_member[1][2], RX_ALARMS), ALARMS_ALL);
        line.crc_flip[line.sq_member[1][2]] = 1'b1;

        // cHEC: group 1 hunts again and loses that frame and the PRESYNC one
        lost_before = switch_rx.frames_lost[1];
        line.mark_request[1] = line.MARK_HEADER;
        switch_rx.lossy[1] = 1'b1;
        wait_for_mark(1);
        switch_rx.lossy_until[1] = line.marked_frame[1] + 1;
        wait_for_recovery(1);
        if (switch_rx.frames_lost[1] - lost_before != 2)
          fail($sformatf("group 1 lost %0d frames after a cHEC error, 2 expected",
                         switch_rx.frames_lost[1] - lost_before));
        sink_checks_open++;
        fork
          check_sink_header_error(1);
        join_none

        // Oversize frames of group 1 are dropped at the source
        switch_tx.oversize_queue[1] = 2;

        // Group 1 held off for 0.5 ms: its queue fills, and the group's frames
        // go on once the switch polls it again
        errors_before = switch_rx.frames_error[1];
        mark_sink_hold_off(1);
        switch_rx.tolerate_until(1, $time + 2000000);
        switch_rx.paused[1] = 1'b1;
        wait_us(500.0);
        switch_rx.paused[1] = 1'b0;
        wait_us(3000.0);
        if (switch_rx.frames_error[1] == errors_before) fail("group 1 overflowed without a frame ending in rx_err");
        if (switch_rx.lossy[1]) fail("group 1 did not recover after the hold-off");
        if (switch_tx.oversize_sent[1] != 2) fail("the oversize frames were not sent");
        spi.expect_read(source_address(1, SOURCE_OVERSIZE), 16'hFFFF, 16'd2);
        count_sink_overflows(1);
      end
    join

    sink_checks_open++;
    fork
      check_sink_hold_off(1);
    join_none

    // A member of group 0 fails in mid traffic; no other group may notice
    for (int group = 0; group < GROUPS; group++) frames_before[group] = switch_rx.frames_good[group];
    failed_member = line.sq_member[0][3];
    line.member_fail[failed_member] = 1'b1;
    switch_rx.lossy[0] = 1'b1;
    switch_rx.lossy_until[0] = 1 << 30;
    frames_before[0] = switch_rx.frames_error[0];
    wait_us(2500.0);
    if (switch_rx.frames_error[0] < frames_before[0] + 1)
      fail("no frame of group 0 ended with rx_err after its member failed");
    for (int group = 1; group < GROUPS; group++)
      if (switch_rx.frames_good[group] < frames_before[group] + 2)
        fail($sformatf("group %0d stalled after a member of group 0 failed", group));
    spi.expect_read(receive_address(failed_member, RX_STATE), STATE_V5_FAIL, STATE_V5_FAIL);
    sink_fail_errors = frames_before[0];
    sink_checks_open++;
    fork
      check_sink_member_fail(0);
    join_none
  endtask

  // A selection made just before a soft reset may get no word
  task automatic soft_reset(logic [15:0] domains);
    switch_rx.reset_nearby = 1'b1;
    spi.write(REG_SOFT_RESET, domains);
    fork
      begin
        wait_us(5.0);
        switch_rx.reset_nearby = 1'b0;
      end
    join_none
  endtask

  localparam longint     LINE_RECOVERY_NS = 22_000_000;
  localparam longint     LCAS_WATCH_NS    = 21_000_000;
  localparam longint     MST_RECOVERY_NS  = 150_000_000;
  localparam logic [2:0] SINK_DNU         = 3'd4;

  // A LINE reset alone: the CORE keeps its configuration and stored frames.
  // The add bus stops and resumes at a frame start, so the add checker
  // locks again; drop bytes lost in the reset damage the frames that hold
  // them, which must then end with rx_err or be lost, never arrive short.
  // A frame open at the switch is closed by a word with rx_eop and rx_err
  // before the group's next rx_sop.
  task automatic line_reset_in_traffic();
    int          frames_before [GROUPS];
    int          add_before [GROUPS];
    longint      reset_time;
    longint      packet;
    bit          delivered;
    bit          watch_failed;
    logic [15:0] status;

    // Reset once every member has passed a far-end packet start, so that the
    // next one comes about 14 ms after the reset
    packet = line.gen_packet_number;
    wait (line.gen_packet_number != packet);
    packet = line.gen_packet_number;
    sink_checks_open++;
    fork
      take_sink_snapshot(0);
    join_none
    wait_us(1700.0);
    wait (sink_checks_open == 0);
    for (int group = 0; group < GROUPS; group++) begin
      line.lenient[group] = 1'b1;
      switch_rx.tolerate_until(group, $time + 2000000);
    end
    line.check_overhead = 1'b0;
    reset_time = $time;
    watch_failed = 1'b0;
    soft_reset(16'h0002);
    spi.expect_read(group_address(0, GROUP_CONFIG), 16'h0003, GROUP_FIXED);
    wait_us(20.0);
    restart_add_checks();
    line.labels_settled = 1'b1;
    wait_us(600.0);
    line.check_overhead = 1'b1;

    // Every member has written again after its 0.93 ms pause, so the members
    // of the LCAS groups have restarted and left the read. A group with no
    // member left moves its read position to the next packet start at once,
    // which ends the restart within two rounds: each member is then in DNU,
    // waited for, and out of delay fail.
    wait_us(500.0);
    if (line.gen_packet_number != packet) fail("a far-end packet started before the restart was read");
    for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++) begin
      spi.read(group_address(group, GROUP_COUNTS), status);
      if (status[14:8] != 7'd0)
        fail($sformatf("LCAS group %0d reads %0d members after the LINE reset", group, status[14:8]));
      for (int sq = 0; sq < line.group_size[group]; sq++) begin
        int member;
        member = line.sq_member[group][sq];
        spi.read(member_address(member, MEMBER_STATUS), status);
        if (status[MEMBER_DELAY_FAIL] !== 1'b0)
          fail($sformatf("LCAS member %0d in delay fail after its restart (status %h)", member, status));
        if (member == leaving) continue;
        if (status[MEMBER_READ] !== 1'b0 || status[MEMBER_WAITED] !== 1'b1 || status[7:5] !== SINK_DNU)
          fail($sformatf("LCAS member %0d after the LINE reset: status %h, DNU, waited and not read expected",
                         member, status));
      end
    end
    wait_us(900.0);
    for (int group = 0; group < GROUPS; group++) begin
      line.lenient_release[group] = 1'b1;
      frames_before[group] = switch_rx.frames_good[group];
      add_before[group] = line.gfp_good[group];
    end
    sink_checks_open++;
    fork
      check_sink_line_reset();
    join_none

    // A fixed group is read again from the first packet start after the
    // 0.93 ms pause, up to about 17 ms after the reset, and the add bus
    // shows its K4 multiframe again within 21.5 ms. Group 0 still has its
    // failed member. An LCAS group is read again only from the boundary that
    // applies packets taken after the reset, up to about 50 ms after it,
    // which this run does not wait for: groups 2 and 3 are held only to the
    // frame checks of the switch, so that nothing reaches it short or out of
    // order, and to leaving the read at their restart. While they wait to
    // start, their members pass the next packet start, and none may fail
    // the delay check as they lead the waiting read position.
    do begin
      wait_us(100.0);
      delivered = 1'b1;
      for (int group = 1; group < GROUPS; group++)
        if (line.group_fixed[group] && switch_rx.group_on[group]
            && switch_rx.frames_good[group] < frames_before[group] + 1) delivered = 1'b0;
      for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++)
        for (int sq = 0; sq < line.group_size[group]; sq++) begin
          int member;
          member = line.sq_member[group][sq];
          spi.read(member_address(member, MEMBER_STATUS), status);
          if (status[MEMBER_DELAY_FAIL] !== 1'b0 && !watch_failed) begin
            fail($sformatf("LCAS member %0d in delay fail %0.2f ms after the LINE reset", member,
                           real'($time - reset_time) / 1.0e6));
            watch_failed = 1'b1;
          end
        end
    end while (!(delivered && line.k4_locked && $time - reset_time >= LCAS_WATCH_NS)
               && $time - reset_time < LINE_RECOVERY_NS);
    if (!line.k4_locked) fail("no K4 multiframe on the add bus since the LINE reset");
    for (int group = 1; group < GROUPS; group++)
      if (line.group_fixed[group] && switch_rx.group_on[group]
          && switch_rx.frames_good[group] < frames_before[group] + 1)
        fail($sformatf("group %0d delivers no frames %0.1f ms after the LINE reset", group,
                       real'($time - reset_time) / 1.0e6));
    for (int group = 0; group < GROUPS; group++)
      if (line.monitor_on[group] && (line.lenient[group] || line.gfp_good[group] == add_before[group]))
        fail($sformatf("add group %0d carries no good frame after the LINE reset", group));
    check_mst_after_reset(reset_time);
  endtask

  // The restart after a LINE reset leaves the MST that the chip sends as it
  // was. Every whole add packet after the reset, up to the first one that
  // reports SQ 0 to 7 (MFI a multiple of 8), reports each SQ of the two LCAS
  // sequences OK and every other SQ FAIL.
  task automatic check_mst_after_reset(longint reset_time);
    int         sequence_size [GROUPS];
    bit         seen;
    logic [7:0] expected;
    sequence_size[LCAS_REMOVE_GROUP] = LCAS_REMOVE_SIZE - 1;
    sequence_size[LCAS_ADD_GROUP] = LCAS_ADD_SIZE + 1;
    do begin
      wait_us(100.0);
      seen = 1'b0;
      for (int mfi = 0; mfi < 32; mfi += 8)
        if (line.mst_valid[mfi][LCAS_REMOVE_GROUP] && line.mst_valid[mfi][LCAS_ADD_GROUP]) seen = 1'b1;
    end while (!seen && $time - reset_time < MST_RECOVERY_NS);
    if (!seen) fail("no add packet of the LCAS groups with SQ 0 to 7 since the LINE reset");
    for (int mfi = 0; mfi < 32; mfi++)
      for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++) begin
        if (!line.mst_valid[mfi][group]) continue;
        for (int rank = 0; rank < 8; rank++)
          expected[7 - rank] = (8 * (mfi % 8) + rank) >= sequence_size[group];
        $display("add packet MFI %0d after the LINE reset: group %0d MST %b", mfi, group, line.mst_seen[mfi][group]);
        if (line.mst_seen[mfi][group] !== expected)
          fail($sformatf("add packet MFI %0d after the LINE reset reports MST %b for group %0d, %b expected",
                         mfi, line.mst_seen[mfi][group], group, expected));
      end
  endtask

  // A CORE reset alone: the LINE side ports stay consistent, the first
  // register access works, and the first transmit frame after it is taken
  task automatic core_reset_in_traffic();
    logic [15:0] frames_in;
    for (int group = 0; group < GROUPS; group++) switch_rx.tolerate_until(group, $time + 1000000000);

    // The add bus goes low as soon as the reset acts, at a point of the
    // write that the bench cannot know, so the add checks stop before the
    // write and start again once the reset is over.
    line.hold_add();
    soft_reset(16'h0001);
    spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
    restart_add_checks();
    line.add_held = 1'b0;
    for (int group = 0; group < GROUPS; group++) line.gfp_next[group] = int'(frames_started[group]);
    spi.expect_read(group_address(0, GROUP_CONFIG), 16'h0003, 16'h0000);
    sink_checks_open++;
    fork
      check_sink_cleared();
    join_none

    // The switch first ends the frame that the reset cut, then starts anew
    wait_us(600.0);
    for (int group = 0; group < GROUPS; group++) begin
      if (!switch_tx.group_on[group]) continue;
      spi.read(source_address(group, SOURCE_FRAMES_IN), frames_in);
      if (frames_in == 16'h0000) fail($sformatf("group %0d took no transmit frame in 600 us after the CORE reset", group));
    end
    if (!line.add_locked) fail("add_v5 did not return after the CORE reset");
    for (int group = 0; group < GROUPS; group++)
      if (switch_rx.frame_open[group])
        fail($sformatf("rx group %0d: frame left open 600 us after the CORE reset", group));
    wait (sink_checks_open == 0);
  endtask

  task automatic run_lcas();
    logic [15:0] status;
    logic        rs_ack [GROUPS];
    int          frames_before [GROUPS];

    // From the random start, with the switch sending from the first cycle
    pulse_reset(RESET_MIN_NS);
    spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
    for (int group = 0; group < GROUPS; group++) switch_tx.group_on[group] = 1'b1;
    switch_tx.run_on = 1'b1;
    switch_tx.running = 1'b1;
    spi_cs_n_glitch();
    sweep_spi_crossing();
    sweep_transmit_crossing();

    // The fixed groups are provisioned before the first add packet starts,
    // at the end of the first TU frame 0 after the reset, so that they carry
    // payload from the second. The last reset is released just after an add
    // frame start.
    for (int group = 0; group < GROUPS; group++) switch_tx.group_on[group] = 1'b0;
    wait (add_c1j1 === 1'b1);
    @(posedge line_clk);
    @(posedge line_clk);
    pulse_reset(RESET_MIN_NS);

    // Fixed groups first, then the LCAS groups, whose far end starts at the
    // next multiframe
    plan_lcas_groups();
    provision(1'b0);
    provision(1'b1);
    for (int group = 0; group < GROUPS; group++) line.hunt_at_packet[group] = line.group_fixed[group];
    deskew_start_done = 1'b0;
    fork
      check_deskew_start();
    join_none
    wait (line.k4_locked);
    line.gen_origin = line.far_origin();
    start_traffic();
    start_source_commands();
    wait (line.gen_packet_number == 0);
    stage_lcas_changes();
    wait_source_counts();
    wait_for_frames(1, 6000.0, 1'b1);
    wait (deskew_start_done);

    // The LCAS groups deliver once far packet 0 has been taken
    wait_for_frames(1, 20000.0);

    // Errors in the fixed groups while the LCAS groups wait for packet 2
    check_group_counts();
    inject_errors();

    // Both changes are read from packet 2 on, which the far end starts now;
    // the chip reads it from 0.14 to 1.6 ms later
    wait (line.gen_packet_number == 2);
    for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++) begin
      spi.read(group_address(group, GROUP_STATUS), status);
      rs_ack[group] = status[GROUP_RS_ACK];
      frames_before[group] = switch_rx.frames_good[group];
    end
    spi.read(member_address(joining, MEMBER_STATUS), status);
    if (status[MEMBER_WAITED] !== 1'b1 || status[MEMBER_READ] !== 1'b0 || status[MEMBER_DELAY_FAIL] !== 1'b0)
      fail($sformatf("joining member %0d status %h before it joins: waited, not read, no delay fail expected",
                     joining, status));
    wait_lcas_boundary();
    sink_checks_open++;
    fork
      check_sink_groups(LCAS_REMOVE_GROUP, LCAS_ADD_GROUP, "after the LCAS change");
    join_none

    // RS-Ack toggles at that boundary, and the register shows it from the
    // next add packet start, up to 16 ms later
    wait_add_packet_start();
    for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++) begin
      spi.read(group_address(group, GROUP_STATUS), status);
      if (status[GROUP_RS_ACK] == rs_ack[group]) fail($sformatf("group %0d RS-Ack did not toggle", group));
      if (switch_rx.frames_good[group] < frames_before[group] + 2)
        fail($sformatf("LCAS group %0d delivered %0d frames after its change", group,
                       switch_rx.frames_good[group] - frames_before[group]));
    end
    check_lcas_return();
    check_lcas_sink();

    // The packet with the CRC-3 error was sent by now, and its last bit
    // reaches the chip within 3 ms of the bit changed
    if (line.crc_flips != 1) fail("the CRC-3 error was not sent");
    wait ($realtime > line.crc_flip_ns + 3.0e6);
    spi.expect_read(receive_address(line.sq_member[1][2], RX_ALARMS), ALARM_CRC_ERROR, ALARM_CRC_ERROR);
    spi.expect_read(receive_address(line.sq_member[1][2], RX_STATE), STATE_CRC_FAILURE, 16'h0000);
    spi.read(member_address(joining, MEMBER_STATUS), status);
    if (status[MEMBER_READ] !== 1'b1) fail($sformatf("joining member %0d not read by the sink", joining));
    spi.read(member_address(leaving, MEMBER_STATUS), status);
    if (status[MEMBER_READ] !== 1'b0) fail($sformatf("leaving member %0d still read by the sink", leaving));

    report_traffic();
    check_add_frames();
    wait (source_runs_done == 2);
    check_source_frames();

    wait (sink_checks_open == 0);
    line_reset_in_traffic();
    check_source_idle();
    wait (sink_checks_open == 0);
    core_reset_in_traffic();
    report_traffic();
  endtask

  // --------------------------------------------------------------------------
  // LCAS source commands on the chip's side of the two LCAS groups
  // --------------------------------------------------------------------------
  // The far sink answers each change within one packet (far_packet), so a
  // command written before chip packet 1 is decided at packets 1 to 4. The
  // MST of SQ 0 to 7 arrives only in far packets whose MFI is a multiple of
  // 8: far packet 0 of the adding group and far packet 1 of the other.
  localparam logic [15:0] COMMAND_ADD    = 16'h0001;
  localparam logic [15:0] COMMAND_REMOVE = 16'h0002;
  localparam logic [15:0] SOURCE_MASK    = 16'h001F;
  localparam logic [15:0] SOURCE_IDLE    = 16'h0001;
  localparam logic [15:0] SOURCE_ADD     = 16'h0002;
  localparam logic [15:0] SOURCE_EOS     = 16'h0004;
  localparam logic [15:0] SOURCE_REMOVE  = 16'h0006;
  localparam logic [15:0] SOURCE_MST_OK  = 16'h0008;
  localparam logic [15:0] SOURCE_PAYLOAD = 16'h0010;
  localparam logic [15:0] WAIT_MASK      = 16'h007B;
  localparam logic [15:0] WAITING        = 16'h0001;
  localparam logic [15:0] LAST_ACK       = 16'h0002;
  localparam logic [15:0] REJECTED       = 16'h0020;
  localparam logic [15:0] PENDING        = 16'h0040;

  int source_runs_done;

  initial source_runs_done = 0;

  task automatic start_source_commands();
    line.gen_mfi_base[LCAS_REMOVE_GROUP] = 31;
    for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++) begin
      switch_tx.group_on[group] = 1'b1;
      switch_tx.length_mode[group] = switch_tx.LENGTH_SHORT;
      line.monitor_on[group] = 1'b1;
      line.gid_checked[group] = 1'b1;
    end
    fork
      begin
        source_add_group();
        source_runs_done++;
      end
      begin
        source_remove_group();
        source_runs_done++;
      end
    join_none
  endtask

  // CTRL and SQ of every member of a group in the chip packet with this MFI,
  // taken when bit 15 has arrived. Members not named send IDLE and SQ 63.
  task automatic expect_source_packet(int group, int mfi, int first, logic [3:0] first_ctrl, int first_sq,
                                      int second, logic [3:0] second_ctrl, int second_sq);
    logic [3:0] ctrl;
    int         sq;
    wait (line.source_heads > 0 && line.source_head_mfi == 5'(mfi));
    for (int member = 0; member < MEMBERS; member++) begin
      if (line.member_group[member] != group) continue;
      ctrl = CTRL_IDLE;
      sq = 63;
      if (member == first) begin
        ctrl = first_ctrl;
        sq = first_sq;
      end
      if (member == second) begin
        ctrl = second_ctrl;
        sq = second_sq;
      end
      if (line.source_ctrl[member] != ctrl || (sq >= 0 && line.source_sq[member] != 6'(sq)))
        fail($sformatf("source packet MFI %0d, member %0d of group %0d: CTRL %b SQ %0d, %b and %0d expected",
                       mfi, member, group, line.source_ctrl[member], line.source_sq[member], ctrl, sq));
    end
  endtask

  // After far packet number done has ended at every member, before the
  // chip's next packet start
  task automatic wait_far_packet_end(int done);
    wait (line.gen_packet_number == done + 1);
    wait_us(1000.0);
  endtask

  // Adding group: one command at a time, an add while the group waits, the
  // joining member carries the group's frames, and a remove moves the
  // member above it down
  task automatic source_add_group();
    int group;
    int first;
    int second;
    group = LCAS_ADD_GROUP;
    first = line.sq_member[group][0];
    second = line.sq_member[group][1];

    spi.write(member_address(first, MEMBER_COMMAND), COMMAND_ADD);
    spi.expect_read(member_address(first, MEMBER_COMMAND), 16'h0003, COMMAND_ADD);
    spi.write(member_address(second, MEMBER_COMMAND), COMMAND_ADD);
    spi.expect_read(member_address(second, MEMBER_COMMAND), 16'h0003, 16'h0000);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, PENDING | REJECTED);
    spi.write(group_address(group, GROUP_STATUS), REJECTED);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, PENDING);

    // Packet 1: ADD with the next free SQ, then a wait for RS-Ack, during
    // which a second add is held
    expect_source_packet(group, 1, first, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING);
    spi.write(member_address(second, MEMBER_COMMAND), COMMAND_ADD);
    spi.expect_read(member_address(second, MEMBER_COMMAND), 16'h0003, COMMAND_ADD);

    // Far packet 0 toggles RS-Ack and reports SQ 0 OK
    wait_far_packet_end(0);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD | SOURCE_MST_OK);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, LAST_ACK | PENDING);

    // Packet 2: the member joins as EOS before the held add is taken
    expect_source_packet(group, 2, first, CTRL_EOS, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING | LAST_ACK | PENDING);
    spi.expect_read(member_address(second, MEMBER_STATUS), SOURCE_MASK, SOURCE_IDLE);

    // Packet 3: it carries payload, and the second member is in ADD above it
    expect_source_packet(group, 3, first, CTRL_EOS, 0, second, CTRL_ADD, 1);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS | SOURCE_PAYLOAD);
    spi.expect_read(group_address(group, GROUP_COUNTS), 16'h007F, 16'h0001);
    spi.write(member_address(first, MEMBER_COMMAND), COMMAND_REMOVE);
    spi.expect_read(member_address(first, MEMBER_COMMAND), 16'h0003, COMMAND_REMOVE);

    // Packet 4: the first leaves and the second moves down to SQ 0, still
    // in ADD, because far packet 2 reports SQ 16 to 23 only
    expect_source_packet(group, 4, first, CTRL_IDLE, -1, second, CTRL_ADD, 0);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_REMOVE | SOURCE_PAYLOAD);
    spi.expect_read(member_address(second, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
    spi.expect_read(member_address(second, MEMBER_CONFIG), 16'h01F8, 16'h0000);
    if (line.far_toggles[group] != 3)
      fail($sformatf("far end toggled RS-Ack of group %0d %0d times, 3 expected", group, line.far_toggles[group]));
  endtask

  // Other group: a remove of an idle member is refused, the toggle for an
  // add is held back one packet, and the far end reports the member FAIL.
  // A remove written during the wait is taken after the toggle and leaves
  // no SQ behind, so the next add takes SQ 0 again.
  task automatic source_remove_group();
    int group;
    int first;
    int other;
    group = LCAS_REMOVE_GROUP;
    first = line.sq_member[group][2];
    other = line.sq_member[group][3];

    spi.write(member_address(other, MEMBER_COMMAND), COMMAND_REMOVE);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, REJECTED);
    spi.write(group_address(group, GROUP_STATUS), REJECTED);
    line.far_hold[group] = 1;
    line.mst_fail[group][0] = 1'b1;
    spi.write(member_address(first, MEMBER_COMMAND), COMMAND_ADD);

    // Packet 1: ADD, and a remove written during the wait is held
    expect_source_packet(group, 1, first, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
    spi.write(member_address(first, MEMBER_COMMAND), COMMAND_REMOVE);
    spi.expect_read(member_address(first, MEMBER_COMMAND), 16'h0003, COMMAND_REMOVE);

    // Packet 2: far packet 0 kept RS-Ack, so nothing changes
    expect_source_packet(group, 2, first, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING | PENDING);

    // Far packet 1 toggles RS-Ack and reports SQ 0 FAIL
    wait_far_packet_end(1);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, LAST_ACK | PENDING);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);

    // Packet 3: the member leaves from ADD without joining
    expect_source_packet(group, 3, first, CTRL_IDLE, -1, -1, CTRL_IDLE, 63);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_REMOVE);
    spi.expect_read(group_address(group, GROUP_COUNTS), 16'h007F, 16'h0000);
    spi.write(member_address(other, MEMBER_COMMAND), COMMAND_ADD);

    // Packet 4: it is idle, and the next add takes SQ 0
    expect_source_packet(group, 4, first, CTRL_IDLE, -1, other, CTRL_ADD, 0);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_IDLE);
    spi.expect_read(member_address(other, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING);
  endtask

  // The member that joined took its group's frames intact and in order,
  // the other group carried none, and both leave the add checks before the
  // LINE reset
  task automatic check_source_frames();
    if (line.gfp_good[LCAS_ADD_GROUP] < 2 || line.gfp_damaged[LCAS_ADD_GROUP] != 0
        || line.gfp_state[LCAS_ADD_GROUP] != line.SYNC)
      fail($sformatf("add group %0d of the LCAS source: %0d good and %0d damaged frames", LCAS_ADD_GROUP,
                     line.gfp_good[LCAS_ADD_GROUP], line.gfp_damaged[LCAS_ADD_GROUP]));
    if (line.gfp_good[LCAS_REMOVE_GROUP] != 0 || line.gfp_damaged[LCAS_REMOVE_GROUP] != 0)
      fail($sformatf("add group %0d of the LCAS source carried frames with no member joined", LCAS_REMOVE_GROUP));
    line.monitor_on[LCAS_ADD_GROUP] = 1'b0;
    line.monitor_on[LCAS_REMOVE_GROUP] = 1'b0;
  endtask

  // A removed member is idle after the next decision of its group
  task automatic check_source_idle();
    spi.expect_read(member_address(line.sq_member[LCAS_ADD_GROUP][0], MEMBER_STATUS), SOURCE_MASK, SOURCE_IDLE);
  endtask

  // The boundary that applies packet 1 reads the joining member and drops
  // the leaving one, in each group from 0.14 to 1.6 ms after packet 2 starts
  localparam real BOUNDARY_POLL_US  = 50.0;
  localparam real BOUNDARY_LIMIT_US = 2000.0;

  task automatic wait_lcas_boundary();
    logic [15:0] status;
    bit          joined;
    bit          left;
    real         waited;
    joined = 1'b0;
    left = 1'b0;
    waited = 0.0;
    do begin
      wait_us(BOUNDARY_POLL_US);
      waited += BOUNDARY_POLL_US;
      if (!joined) begin
        spi.read(member_address(joining, MEMBER_STATUS), status);
        joined = (status[MEMBER_READ] === 1'b1);
      end
      if (!left) begin
        spi.read(member_address(leaving, MEMBER_STATUS), status);
        left = (status[MEMBER_READ] === 1'b0);
      end
    end while (!(joined && left) && waited < BOUNDARY_LIMIT_US);
    if (!joined) fail($sformatf("joining member %0d not read %0.0f us after packet 2 started", joining, waited));
    if (!left) fail($sformatf("leaving member %0d still read %0.0f us after packet 2 started", leaving, waited));
  endtask

  localparam real PACKET_LIMIT_US = 17000.0;

  task automatic wait_add_packet_start();
    int  starts;
    real waited;
    starts = line.add_packet_starts;
    waited = 0.0;
    while (line.add_packet_starts == starts && waited < PACKET_LIMIT_US) begin
      wait_us(BOUNDARY_POLL_US);
      waited += BOUNDARY_POLL_US;
    end
    if (line.add_packet_starts == starts) fail($sformatf("no add packet started in %0.0f us", waited));
  endtask

  // CTRL and SQ that the sink applies from packet 1 on: the joining member
  // is the new EOS, the leaving one is IDLE, and the members above it have
  // moved down by one
  localparam logic [2:0] SINK_IDLE = 3'd0;
  localparam logic [2:0] SINK_NORM = 3'd2;
  localparam logic [2:0] SINK_EOS  = 3'd3;

  task automatic check_lcas_sink();
    logic [15:0] status;
    logic [15:0] sink_sq;
    logic [2:0]  expected_code;
    int          expected_sq;
    int          member;
    for (int group = LCAS_REMOVE_GROUP; group <= LCAS_ADD_GROUP; group++) begin
      for (int sq = 0; sq < line.group_size[group]; sq++) begin
        member = line.sq_member[group][sq];
        expected_code = (sq == line.group_size[group] - 1) ? SINK_EOS : SINK_NORM;
        expected_sq = (group == LCAS_REMOVE_GROUP && sq > 1) ? sq - 1 : sq;
        if (member == leaving) expected_code = SINK_IDLE;
        spi.read(member_address(member, MEMBER_STATUS), status);
        spi.read(member_address(member, MEMBER_SINK_SQ), sink_sq);
        if (status[7:5] != expected_code || (member != leaving && sink_sq[5:0] != 6'(expected_sq)))
          fail($sformatf("LCAS member %0d: sink state %0d SQ %0d, %0d and %0d expected", member,
                         status[7:5], sink_sq[5:0], expected_code, expected_sq));
      end
    end
  endtask

  // The chip's add packet with MFI 1 reports SQ 8 to 15; only SQ 8 of the
  // adding group can already be aligned then, the joining member with its
  // 1.5 ms cannot.
  task automatic check_lcas_return();
    if (!line.mst_valid[1][LCAS_ADD_GROUP] || !line.mst_valid[1][LCAS_REMOVE_GROUP])
      fail("no add packet with MFI 1 seen on the LCAS groups");
    if (line.mst_seen[1][LCAS_ADD_GROUP][6:0] !== 7'h7F)
      fail($sformatf("add packet MFI 1 reports MST %b for SQ 8-15 of group %0d, x1111111 expected",
                     line.mst_seen[1][LCAS_ADD_GROUP], LCAS_ADD_GROUP));
    if (line.mst_seen[1][LCAS_REMOVE_GROUP] !== 8'hFF)
      fail($sformatf("add packet MFI 1 reports MST %b for SQ 8-15 of group %0d, 11111111 expected",
                     line.mst_seen[1][LCAS_REMOVE_GROUP], LCAS_REMOVE_GROUP));
  endtask

  // --------------------------------------------------------------------------
  // Known values of the GFP and K4 checks, so that the bench's own coders
  // are held to the same bit order as the reference model
  // --------------------------------------------------------------------------
  function automatic void check_coders();
    logic [15:0] crc16;
    logic [31:0] crc32;
    logic [2:0]  crc3;
    logic        feedback;
    string       text;
    text = "123456789";
    crc16 = 16'h0000;
    crc32 = 32'hFFFF_FFFF;
    crc3 = 3'b000;
    for (int index = 0; index < text.len(); index++) begin
      crc16 = crc16_byte(crc16, text[index]);
      crc32 = crc32_byte(crc32, text[index]);
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc3[2] ^ text[index][bit_index];
        crc3 = {crc3[1:0], 1'b0} ^ (feedback ? 3'b011 : 3'b000);
      end
    end
    if (crc16 != 16'h31C3) fail($sformatf("bench CRC-16 check value %h", crc16));
    if (~crc32 != 32'hFC89_1918) fail($sformatf("bench CRC-32 check value %h", ~crc32));
    if (crc3 != 3'd3) fail($sformatf("bench CRC-3 check value %0d", crc3));
    if (core_header(16'd0) != 32'hB6AB_31E0) fail("bench idle frame");
    if ({TYPE_ETHERNET, hec16(TYPE_ETHERNET)} != 32'h1001_1352) fail("bench payload header");
  endfunction

  // The reference model's K4 packets and GFP stream, decoded by the bench
  localparam int STREAM_BYTES = 1924;
  logic [7:0] model_stream [STREAM_BYTES];

  task automatic check_model_vectors();
    int          file;
    string       text;
    int          mfi;
    int          sq;
    logic [3:0]  ctrl;
    int          gid;
    int          rs_ack;
    logic [7:0]  mst;
    logic [31:0] bits;
    int          crc;
    int          packets;
    int          frames;
    int          position;
    logic [31:0] header;
    logic [31:0] tail;
    logic [31:0] fcs;
    logic [42:0] history;
    logic [7:0]  clear;
    int          pli;

    packets = 0;
    file = $fopen("tests/cases/k4_packets.txt", "r");
    if (file == 0) begin
      fail("tests/cases/k4_packets.txt is missing");
    end else begin
      while ($fgets(text, file) > 0) begin
        if (text.substr(0, 6) != "packet ") continue;
        if ($sscanf(text, "packet %d %d %b %d %d %h bits %b crc3 %d", mfi, sq, ctrl, gid, rs_ack,
                    mst, bits, crc) != 8) begin
          fail($sformatf("unparsed K4 vector: %s", text));
          continue;
        end
        packets++;
        if (k4_packet(5'(mfi), 6'(sq), ctrl, gid[0], rs_ack[0], mst) != bits)
          fail($sformatf("bench K4 packet differs from the model: %s", text));
      end
      $fclose(file);
    end
    if (packets < 10) fail($sformatf("only %0d K4 vectors read", packets));

    for (int index = 0; index < STREAM_BYTES; index++) model_stream[index] = 8'hxx;
    $readmemh("tests/cases/gfp_stream.memh", model_stream);
    frames = 0;
    position = 0;
    history = '0;
    while (position + 4 <= STREAM_BYTES) begin
      header = {model_stream[position], model_stream[position + 1], model_stream[position + 2],
                model_stream[position + 3]} ^ CORE_MASK;
      position += 4;
      if ($isunknown(header) || hec16(header[31:16]) != header[15:0]) begin
        fail($sformatf("model GFP stream: bad core header at byte %0d", position - 4));
        break;
      end
      pli = int'(header[31:16]);
      if (pli == 0) continue;
      fcs = 32'hFFFF_FFFF;
      for (int offset = 0; offset < pli; offset++) begin
        clear = model_stream[position] ^ scramble_key(history);
        history = {history[34:0], model_stream[position]};
        position++;
        tail = {tail[23:0], clear};
        if (offset == 3 && tail != 32'h1001_1352) fail("model GFP stream: payload header");
        if (offset >= 4 && offset < pli - 4) fcs = crc32_byte(fcs, clear);
      end
      if (tail != ~fcs) fail($sformatf("model GFP stream: pFCS of frame %0d", frames));
      frames++;
    end
    if (frames < 3) fail($sformatf("only %0d frames in the model GFP stream", frames));
  endtask

  // --------------------------------------------------------------------------
  // Run rsack: an add that the far end never answers
  // --------------------------------------------------------------------------
  // The drop bus carries no member, so no RS-Ack toggle can arrive. The add
  // starts the wait at packet P, and the wait must still hold once P + 8 has
  // started. The timeout itself is in the lcas_source run.
  localparam int RSACK_GROUP  = 0;
  localparam int RSACK_MEMBER = 26;
  localparam int RSACK_SPAN   = 8;

  task automatic run_rsack();
    int         member;
    int         first_mfi;
    int         starts;
    logic [15:0] status;

    pulse_reset(RESET_MIN_NS);
    for (int other = 0; other < MEMBERS; other++) line.member_fail[other] = 1'b1;
    member = RSACK_MEMBER;
    line.member_group[member] = RSACK_GROUP;
    line.member_sq[member] = 0;
    line.group_fixed[RSACK_GROUP] = 1'b0;
    line.group_gid[RSACK_GROUP] = 1'b1;
    line.gid_checked[RSACK_GROUP] = 1'b1;
    line.build_tables();

    spi.write(group_address(RSACK_GROUP, GROUP_CONFIG), GROUP_LCAS | 16'(line.group_gid[RSACK_GROUP]) << 2);
    spi.write(member_address(member, MEMBER_CONFIG), member_config(member));
    spi.write(member_address(member, MEMBER_COMMAND), COMMAND_ADD);
    spi.expect_read(member_address(member, MEMBER_COMMAND), 16'h0003, COMMAND_ADD);
    spi.expect_read(group_address(RSACK_GROUP, GROUP_STATUS), WAIT_MASK, PENDING);

    // Packet P: the member is in ADD with SQ 0, and the group waits
    wait (line.source_heads > 0 && line.source_ctrl[member] == CTRL_ADD);
    first_mfi = int'(line.source_head_mfi);
    starts = line.add_packet_starts;
    if (line.source_sq[member] != 6'd0)
      fail($sformatf("rsack member %0d sent SQ %0d in ADD, 0 expected", member, line.source_sq[member]));
    spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
    spi.expect_read(group_address(RSACK_GROUP, GROUP_STATUS), WAIT_MASK, WAITING);

    // Packets P + 1 to P + 7 repeat it
    for (int packet = 1; packet < RSACK_SPAN; packet++) begin
      expect_source_packet(RSACK_GROUP, (first_mfi + packet) % 32, member, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
      spi.expect_read(group_address(RSACK_GROUP, GROUP_STATUS), WAIT_MASK, WAITING);
    end

    // Just after P + 8 starts, still waiting with no timeout alarm
    wait (line.add_packet_starts == starts + RSACK_SPAN);
    wait_us(200.0);
    spi.expect_read(group_address(RSACK_GROUP, GROUP_STATUS), WAIT_MASK, WAITING);
    spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
  endtask

  // --------------------------------------------------------------------------
  // Run lcas_source: a member failing after it joined, the RS-Ack timeout,
  // toggles with no change outstanding, and a far-end member in DNU
  // --------------------------------------------------------------------------
  // Three LCAS groups of the chip's source, each with its far-end members
  // generated so that the far sink answers in one packet (D25). Far packet
  // k starts 2 ms before chip packet k + 1, and all far MFIs start at 0, so
  // the MST of SQ 0 to 7 comes only in far packets 0, 8 and 16. Chip packet
  // k is the k-th after the one in which the commands are written.
  localparam int FAIL_GROUP      = 0;
  localparam int TIMEOUT_GROUP   = 1;
  localparam int STRAY_GROUP     = 2;
  localparam int FAIL_FIRST      = 5;
  localparam int FAIL_SECOND     = 11;
  localparam int TIMEOUT_MEMBER  = 17;
  localparam int STRAY_MEMBER    = 23;
  localparam int TIMEOUT_PACKETS = 16;
  localparam int LAST_PACKET     = 19;
  localparam int DNU_GROUP       = 3;
  localparam int DNU_SIZE        = 3;
  localparam int DNU_MEMBERS [DNU_SIZE] = '{29, 35, 41};
  localparam real FRAME_LIMIT_US = 6000.0;
  localparam real SINK_SETTLE_US = 4000.0;
  localparam logic [15:0] SOURCE_NORM    = 16'h0003;
  localparam logic [15:0] SOURCE_DNU     = 16'h0005;
  localparam logic [15:0] UNEXPECTED_ACK = 16'h0008;
  localparam logic [15:0] ACK_TIMEOUT    = 16'h0010;

  logic [4:0] source_base;
  bit         source_base_known;

  function automatic int source_mfi(int packet);
    return (int'(source_base) + packet) % 32;
  endfunction

  // No far-end multiframe is sent until its origin is known
  function automatic void place_source_member(int member, int group, int sq);
    line.member_group[member] = group;
    line.member_sq[member] = sq;
    line.member_label[member] = 1'b1;
    line.member_delay[member] = 40 + int'($urandom_range(0, 8));
    line.generated[member] = 1'b1;
  endfunction

  task automatic plan_source_groups();
    line.gen_origin = longint'(1) << 40;
    for (int group = FAIL_GROUP; group <= STRAY_GROUP; group++) begin
      line.group_fixed[group] = 1'b0;
      line.group_gid[group] = 1'b1;
      line.gid_checked[group] = 1'b1;
    end
    place_source_member(FAIL_FIRST, FAIL_GROUP, 0);
    place_source_member(FAIL_SECOND, FAIL_GROUP, 1);
    place_source_member(TIMEOUT_MEMBER, TIMEOUT_GROUP, 0);
    place_source_member(STRAY_MEMBER, STRAY_GROUP, 0);

    // Far-end source of the receive group: NORM below EOS from far packet 0
    line.group_fixed[DNU_GROUP] = 1'b0;
    line.group_gid[DNU_GROUP] = 1'b1;
    line.gid_checked[DNU_GROUP] = 1'b1;
    for (int sq = 0; sq < DNU_SIZE; sq++) begin
      int member;
      member = DNU_MEMBERS[sq];
      place_source_member(member, DNU_GROUP, sq);
      line.gen_ctrl[member] = (sq == DNU_SIZE - 1) ? CTRL_EOS : CTRL_NORM;
      line.gen_sq[member] = 6'(sq);
      line.gen_next_ctrl[member] = line.gen_ctrl[member];
      line.gen_next_sq[member] = line.gen_sq[member];
    end
    line.build_tables();
    line.start_far_end();
  endtask

  // Good frames of a group on the add bus, counted from a mark
  task automatic wait_add_frames(int group, int from, int minimum, string when);
    real waited;
    waited = 0.0;
    while (line.gfp_good[group] - from < minimum && waited < FRAME_LIMIT_US) begin
      wait_us(ERROR_POLL_US);
      waited += ERROR_POLL_US;
    end
    if (line.gfp_good[group] - from < minimum)
      fail($sformatf("add group %0d carried %0d good frames %s, at least %0d expected", group,
                     line.gfp_good[group] - from, when, minimum));
  endtask

  function automatic void check_add_clean(int group);
    if (line.gfp_damaged[group] != 0 || line.gfp_state[group] != line.SYNC)
      fail($sformatf("add group %0d of the LCAS source: %0d damaged frames, GFP state %0d", group,
                     line.gfp_damaged[group], line.gfp_state[group]));
  endfunction

  // Member A joins at SQ 0 and B is added at SQ 1. Far packet 8 reports SQ 0
  // FAIL and SQ 1 OK, so at packet 10 A leaves the payload as DNU while B
  // joins, and far packet 16 reports SQ 0 OK again, so at packet 18 A
  // returns as NORM below B without a wait. The group's frames stay intact
  // on the add bus throughout.
  task automatic source_fail_group();
    int group;
    int first;
    int second;
    int frames_mark;
    group = FAIL_GROUP;
    first = FAIL_FIRST;
    second = FAIL_SECOND;

    spi.write(member_address(first, MEMBER_COMMAND), COMMAND_ADD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, PENDING);
    wait (source_base_known);

    // Packet 1: A in ADD
    expect_source_packet(group, source_mfi(1), first, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING);

    // Packet 2: A joins, and the add of B waits
    expect_source_packet(group, source_mfi(2), first, CTRL_EOS, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING | LAST_ACK);
    spi.write(member_address(second, MEMBER_COMMAND), COMMAND_ADD);

    // Packet 3: A carries payload, B in ADD
    expect_source_packet(group, source_mfi(3), first, CTRL_EOS, 0, second, CTRL_ADD, 1);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS | SOURCE_PAYLOAD);
    spi.expect_read(member_address(second, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING);
    spi.expect_read(group_address(group, GROUP_COUNTS), 16'h007F, 16'h0001);
    line.mst_fail[group][0] = 1'b1;

    // Packets 4 to 9: no status of SQ 0 to 7 yet
    for (int packet = 4; packet < 10; packet++) begin
      expect_source_packet(group, source_mfi(packet), first, CTRL_EOS, 0, second, CTRL_ADD, 1);
      spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, LAST_ACK);
    end
    wait_far_packet_end(8);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS | SOURCE_PAYLOAD);
    spi.expect_read(member_address(second, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD | SOURCE_MST_OK);

    // Packet 10: A to DNU, B joins as EOS and starts a wait
    expect_source_packet(group, source_mfi(10), first, CTRL_DNU, 0, second, CTRL_EOS, 1);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_DNU | SOURCE_PAYLOAD);
    spi.expect_read(member_address(second, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING | LAST_ACK);
    line.mst_fail[group][0] = 1'b0;
    wait_add_frames(group, 0, 2, "while A carried it alone");

    // Packets 11 to 17: B carries the group alone
    expect_source_packet(group, source_mfi(11), first, CTRL_DNU, 0, second, CTRL_EOS, 1);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_DNU);
    spi.expect_read(member_address(second, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS | SOURCE_PAYLOAD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, 16'h0000);
    spi.expect_read(group_address(group, GROUP_COUNTS), 16'h007F, 16'h0001);
    frames_mark = line.gfp_good[group];
    for (int packet = 12; packet < 18; packet++)
      expect_source_packet(group, source_mfi(packet), first, CTRL_DNU, 0, second, CTRL_EOS, 1);
    wait_add_frames(group, frames_mark, 2, "while B carried it alone");
    wait_far_packet_end(16);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_DNU | SOURCE_MST_OK);

    // Packet 18: A back as NORM, with no wait
    expect_source_packet(group, source_mfi(18), first, CTRL_NORM, 0, second, CTRL_EOS, 1);
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK, SOURCE_NORM | SOURCE_MST_OK);
    spi.expect_read(member_address(second, MEMBER_STATUS), SOURCE_MASK,
                    SOURCE_EOS | SOURCE_PAYLOAD | SOURCE_MST_OK);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, 16'h0000);

    // Packet 19: both carry payload
    expect_source_packet(group, source_mfi(LAST_PACKET), first, CTRL_NORM, 0, second, CTRL_EOS, 1);
    frames_mark = line.gfp_good[group];
    spi.expect_read(member_address(first, MEMBER_STATUS), SOURCE_MASK,
                    SOURCE_NORM | SOURCE_PAYLOAD | SOURCE_MST_OK);
    spi.expect_read(group_address(group, GROUP_COUNTS), 16'h007F, 16'h0002);
    wait_add_frames(group, frames_mark, 2, "after A returned");
    check_add_clean(group);
    if (line.far_toggles[group] != 4)
      fail($sformatf("far end toggled RS-Ack of group %0d %0d times, 4 expected", group, line.far_toggles[group]));
  endtask

  // The far end holds back its answers for 16 packets. The wait that starts
  // at packet 1 must hold through packet 16 and end at the start of packet
  // 17 with the timeout alarm, once the 15 packets after the change have
  // gone without a toggle. The MST OK of far packets 0 and 8, sent during
  // the wait, must not complete the add. Far packet 16 then brings the held
  // toggle with no change outstanding, and its MST OK completes it.
  task automatic source_timeout_group();
    int group;
    int member;
    int frames_mark;
    group = TIMEOUT_GROUP;
    member = TIMEOUT_MEMBER;

    line.far_hold[group] = TIMEOUT_PACKETS;
    spi.write(member_address(member, MEMBER_COMMAND), COMMAND_ADD);
    wait (source_base_known);

    // Packets 1 to 16: ADD with SQ 0 and waiting
    for (int packet = 1; packet <= TIMEOUT_PACKETS; packet++) begin
      expect_source_packet(group, source_mfi(packet), member, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
      spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
      spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING);
    end

    // Packet 17: timed out, still in ADD
    expect_source_packet(group, source_mfi(TIMEOUT_PACKETS + 1), member, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, ACK_TIMEOUT);
    spi.write(group_address(group, GROUP_STATUS), ACK_TIMEOUT);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, 16'h0000);

    // Far packet 16: the late toggle
    wait_far_packet_end(TIMEOUT_PACKETS);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, LAST_ACK | UNEXPECTED_ACK);
    spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_ADD | SOURCE_MST_OK);
    spi.write(group_address(group, GROUP_STATUS), UNEXPECTED_ACK);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, LAST_ACK);

    // Packet 18: the member joins and waits again
    expect_source_packet(group, source_mfi(18), member, CTRL_EOS, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING | LAST_ACK);

    // Packet 19: acknowledged by far packet 17, and carrying payload
    expect_source_packet(group, source_mfi(LAST_PACKET), member, CTRL_EOS, 0, -1, CTRL_IDLE, 63);
    frames_mark = line.gfp_good[group];
    spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_EOS | SOURCE_PAYLOAD);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, 16'h0000);
    wait_add_frames(group, frames_mark, 2, "after its member joined");
    check_add_clean(group);
    if (line.far_toggles[group] != 2)
      fail($sformatf("far end toggled RS-Ack of group %0d %0d times, 2 expected", group, line.far_toggles[group]));
  endtask

  // An idle group gets a toggle with no change outstanding in far packet
  // 0. The next add then waits for a toggle of its own.
  task automatic source_stray_group();
    int group;
    int member;
    group = STRAY_GROUP;
    member = STRAY_MEMBER;

    line.far_spurious[group] = 1;
    wait (source_base_known);
    expect_source_packet(group, source_mfi(1), -1, CTRL_IDLE, 63, -1, CTRL_IDLE, 63);

    // Far packet 0: the stray toggle
    wait_far_packet_end(0);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, LAST_ACK | UNEXPECTED_ACK);
    spi.expect_read(member_address(member, MEMBER_STATUS), SOURCE_MASK, SOURCE_IDLE);
    spi.write(group_address(group, GROUP_STATUS), UNEXPECTED_ACK);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, LAST_ACK);
    spi.write(member_address(member, MEMBER_COMMAND), COMMAND_ADD);

    // Packet 2: ADD and waiting, until far packet 1 answers
    expect_source_packet(group, source_mfi(2), member, CTRL_ADD, 0, -1, CTRL_IDLE, 63);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, WAITING | LAST_ACK);
    wait_far_packet_end(1);
    spi.expect_read(group_address(group, GROUP_STATUS), WAIT_MASK, 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // Far-end member in DNU below payload members, at the chip's sink
  // --------------------------------------------------------------------------
  task automatic wait_receive_frames(int group, int from, int minimum, string when);
    real waited;
    waited = 0.0;
    while (switch_rx.frames_good[group] - from < minimum && waited < FRAME_LIMIT_US) begin
      wait_us(ERROR_POLL_US);
      waited += ERROR_POLL_US;
    end
    if (switch_rx.frames_good[group] - from < minimum)
      fail($sformatf("rx group %0d delivered %0d good frames %s, at least %0d expected", group,
                     switch_rx.frames_good[group] - from, when, minimum));
  endtask

  // Applied CTRL and SQ, read bit and count of the group. Every member that
  // the far end names stays waited for, DNU included.
  task automatic expect_receive_state(int group, int dnu_sq, string when);
    logic [15:0] status;
    logic [15:0] sink_sq;
    logic [2:0]  code;
    bit          read;
    int          count;
    count = 0;
    for (int sq = 0; sq < DNU_SIZE; sq++) begin
      code = (sq == DNU_SIZE - 1) ? SINK_EOS : SINK_NORM;
      if (sq == dnu_sq) code = SINK_DNU;
      read = (sq != dnu_sq);
      if (read) count++;
      spi.read(member_address(DNU_MEMBERS[sq], MEMBER_STATUS), status);
      spi.read(member_address(DNU_MEMBERS[sq], MEMBER_SINK_SQ), sink_sq);
      if (status[7:5] != code || status[MEMBER_READ] !== read || status[MEMBER_WAITED] !== 1'b1
          || sink_sq[5:0] != 6'(sq))
        fail($sformatf("%s: member %0d of group %0d has sink state %0d, read %b, waited %b, SQ %0d; %0d, %b, 1 and %0d expected",
                       when, DNU_MEMBERS[sq], group, status[7:5], status[MEMBER_READ], status[MEMBER_WAITED],
                       sink_sq[5:0], code, read, sq));
    end
    spi.read(group_address(group, GROUP_COUNTS), status);
    if (status[14:8] != 7'(count))
      fail($sformatf("%s: group %0d reads %0d members, %0d expected", when, group, status[14:8], count));
  endtask

  // The far source puts SQ 0 in DNU in far packets 3 to 5 and spreads its
  // stream over SQ 1 and 2 alone in packets 4 to 6. SQ 0 returns as NORM in
  // far packet 6 and carries payload again from packet 7. Neither change
  // is a new CTRL class, SQ or EOS, so the chip's RS-Ack must not toggle,
  // and the group's frames must reach the switch whole and in order. RS-Ack
  // is read once a packet, after the add packet that would carry a toggle
  // made at that packet's boundary, so that two toggles cannot cancel.
  localparam int DNU_FIRST_PACKET = 3;
  localparam int DNU_LAST_PACKET  = 5;
  localparam int DNU_END_PACKET   = 8;

  task automatic receive_dnu_group();
    int          group;
    int          dnu_member;
    int          frames_mark;
    int          errors_mark;
    int          lost_mark;
    logic [15:0] status;
    logic        rs_ack;
    group = DNU_GROUP;
    dnu_member = DNU_MEMBERS[0];

    // Far packet 2: all three read, SQ 0 goes DNU in the next
    wait (line.gen_packet_number == DNU_FIRST_PACKET - 1);
    wait_us(SINK_SETTLE_US);
    wait_receive_frames(group, 0, 2, "before its DNU member");
    expect_receive_state(group, -1, "before DNU");
    spi.read(group_address(group, GROUP_STATUS), status);
    rs_ack = status[GROUP_RS_ACK];
    errors_mark = switch_rx.frames_error[group];
    lost_mark = switch_rx.frames_lost[group];
    frames_mark = 0;
    line.gen_next_ctrl[dnu_member] = CTRL_DNU;

    for (int packet = DNU_FIRST_PACKET; packet <= DNU_END_PACKET; packet++) begin
      wait (line.gen_packet_number == packet);

      // Frames carried by SQ 1 and 2 alone
      if (packet == DNU_LAST_PACKET + 2 && switch_rx.frames_good[group] - frames_mark < 3)
        fail($sformatf("rx group %0d delivered %0d good frames while SQ 0 was in DNU, at least 3 expected", group,
                       switch_rx.frames_good[group] - frames_mark));

      wait_us(SINK_SETTLE_US);
      spi.read(group_address(group, GROUP_STATUS), status);
      if (status[GROUP_RS_ACK] != rs_ack)
        fail($sformatf("group %0d RS-Ack toggled at the boundary that applied far packet %0d", group, packet - 1));
      rs_ack = status[GROUP_RS_ACK];

      // SQ 0 applied as DNU since the boundary of packet 4, NORM from far packet 6 on
      if (packet == DNU_LAST_PACKET) begin
        expect_receive_state(group, 0, "SQ 0 in DNU");
        frames_mark = switch_rx.frames_good[group];
        line.gen_next_ctrl[dnu_member] = CTRL_NORM;
      end
      if (packet == DNU_LAST_PACKET + 2) frames_mark = switch_rx.frames_good[group];
    end

    // Far packet 8: SQ 0 read again since the boundary of packet 7
    expect_receive_state(group, -1, "after DNU");
    wait_receive_frames(group, frames_mark, 3, "after SQ 0 returned from DNU");
    if (switch_rx.frames_error[group] != errors_mark || switch_rx.frames_lost[group] != lost_mark)
      fail($sformatf("rx group %0d: %0d frames with rx_err and %0d lost around the DNU of SQ 0", group,
                     switch_rx.frames_error[group] - errors_mark, switch_rx.frames_lost[group] - lost_mark));
  endtask

  task automatic run_lcas_source();
    pulse_reset(RESET_MIN_NS);
    plan_source_groups();
    provision(1'b1);
    wait (line.k4_locked);
    line.gen_origin = line.far_origin();
    for (int group = FAIL_GROUP; group <= TIMEOUT_GROUP; group++) begin
      switch_tx.group_on[group] = 1'b1;
      line.monitor_on[group] = 1'b1;
    end
    switch_tx.length_mode[TIMEOUT_GROUP] = switch_tx.LENGTH_SHORT;
    switch_tx.run_on = 1'b1;
    switch_tx.running = 1'b1;
    source_base_known = 1'b0;

    // The far source's frames, checked once the sink has found them
    switch_rx.source_of[DNU_GROUP] = GROUPS + DNU_GROUP;
    switch_rx.next_index[DNU_GROUP] = 0;
    switch_rx.lossy[DNU_GROUP] = 1'b1;
    switch_rx.lossy_first[DNU_GROUP] = 1'b1;
    switch_rx.group_on[DNU_GROUP] = 1'b1;
    switch_rx.running = 1'b1;

    // Packet 1 is the first whole one that the add checker sees
    fork
      begin
        wait (line.source_heads > 0);
        source_base = line.source_head_mfi - 5'd1;
        if (line.gen_packet_number != 0)
          fail($sformatf("far packet %0d under way at chip packet 1, 0 expected", line.gen_packet_number));
        line.labels_settled = 1'b1;
        source_base_known = 1'b1;
      end
      source_fail_group();
      source_timeout_group();
      source_stray_group();
      receive_dnu_group();
    join
    report_traffic();
  endtask

  // --------------------------------------------------------------------------
  // Run receive_resets: receive port and line alarms across soft resets
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_LINE_ALARMS   = 16'h0080;
  localparam logic [15:0] LINE_ALARMS_ALL   = 16'h001F;
  localparam logic [15:0] LINE_FAULT_BITS   = 16'h000D;
  localparam real         ALARM_WAIT_US     = 300.0;
  localparam int          ALARM_RESETS      = 6;
  localparam int          PAUSE_WORD        = 7;
  localparam int          PAUSE_CASES       = 6;
  localparam int          FIRST_WORD_CYCLES = 10;
  localparam real         PAUSE_LIMIT_US    = 3000.0;
  localparam int          SETTLE_EDGES      = 40;
  localparam int          SHARE_FRAMES      = SHARE_BYTES / (MIN_CLIENT + 8);
  localparam int          PRPA_WATCH_EDGES  = 8;
  localparam int          RECOVERY_FRAMES   = 8;
  localparam real         RECOVERY_LIMIT_US = 60000.0;

  // Clear LINE_ALARMS and see it stay clear with both buses in order
  task automatic clear_line_alarms(string when);
    logic [15:0] alarms;
    spi.write(REG_LINE_ALARMS, LINE_ALARMS_ALL);
    wait_us(ALARM_WAIT_US);
    spi.read(REG_LINE_ALARMS, alarms);
    if ((alarms & LINE_ALARMS_ALL) != 16'h0000)
      fail($sformatf("LINE_ALARMS %h with both buses in order %s, 0 expected", alarms, when));
  endtask

  task automatic alarms_after_reset(logic [15:0] domains, string when);
    logic [15:0] alarms;
    clear_line_alarms($sformatf("before SOFT_RESET = %0d %s", domains, when));
    spi.write(REG_SOFT_RESET, domains);
    wait_us(ALARM_WAIT_US);
    spi.read(REG_LINE_ALARMS, alarms);
    if ((alarms & LINE_ALARMS_ALL) != 16'h0000)
      fail($sformatf("LINE_ALARMS %h %0.0f us after SOFT_RESET = %0d %s, 0 expected", alarms, ALARM_WAIT_US,
                     domains, when));
  endtask

  // One missing drop_c1j1, one stray add_c1j1 and one add_spe error
  task automatic raise_line_alarms();
    logic [15:0] alarms;
    line.drop_c1j1_missing = 1'b1;
    line.add_c1j1_stray = 1'b1;
    line.add_spe_wrong = 1'b1;
    wait_us(ALARM_WAIT_US);
    spi.read(REG_LINE_ALARMS, alarms);
    if ((alarms & LINE_FAULT_BITS) != LINE_FAULT_BITS)
      fail($sformatf("bus faults raised LINE_ALARMS %h, bits 0, 2 and 3 expected", alarms));
  endtask

  // Sticky line alarms across every kind of soft reset. A LINE reset clears
  // the LINE event toggles, so the faults are raised again before the last.
  task automatic line_alarm_resets();
    line.hold_add();
    for (int count = 0; count < ALARM_RESETS; count++) alarms_after_reset(16'h0001, "with buses in order");
    alarms_after_reset(16'h0002, "with buses in order");
    alarms_after_reset(16'h0003, "with buses in order");
    raise_line_alarms();
    alarms_after_reset(16'h0001, "after bus faults");
    alarms_after_reset(16'h0002, "after bus faults and a CORE reset");
    raise_line_alarms();
    alarms_after_reset(16'h0003, "after bus faults");
    clear_line_alarms("after the soft resets");
    restart_add_checks();
    line.add_held = 1'b0;
  endtask

  // Each group must deliver frames again, the first one tolerated as damaged
  task automatic wait_recovery(string when);
    int  start [GROUPS];
    bit  ready;
    real waited;
    for (int group = 0; group < GROUPS; group++) start[group] = switch_rx.frames_good[group];
    waited = 0.0;
    do begin
      wait_us(100.0);
      waited += 100.0;
      ready = 1'b1;
      for (int group = 0; group < GROUPS; group++)
        if (switch_rx.group_on[group] && switch_rx.frames_good[group] - start[group] < RECOVERY_FRAMES) ready = 1'b0;
    end while (!ready && waited < RECOVERY_LIMIT_US);
    for (int group = 0; group < GROUPS; group++)
      if (switch_rx.group_on[group] && switch_rx.frames_good[group] - start[group] < RECOVERY_FRAMES)
        fail($sformatf("rx group %0d delivered %0d good frames %s, at least %0d expected", group,
                       switch_rx.frames_good[group] - start[group], when, RECOVERY_FRAMES));
    $display("groups delivering again %0.0f us %s", waited, when);
  endtask

  // The switch sends nothing across a reset, so that the add checks know
  // the first frame that the chip can store after it
  task automatic hold_transmit();
    switch_tx.running = 1'b0;
    switch_tx.hold_poll = WIDE_GROUP;
    do @(posedge line_clk); while (switch_tx.active_group >= 0);
    for (int group = 0; group < GROUPS; group++) line.lenient[group] = 1'b1;
  endtask

  task automatic release_transmit();
    for (int group = 0; group < GROUPS; group++) line.gfp_next[group] = int'(frames_started[group]);
    switch_tx.hold_poll = -1;
    switch_tx.running = 1'b1;
  endtask

  // The CORE lost its configuration: provision again and restart the checks
  task automatic after_core_reset();
    restart_add_checks();
    line.add_held = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      line.lenient_release[group] = 1'b1;
      switch_rx.lossy[group] = 1'b1;
      switch_rx.lossy_first[group] = 1'b1;
    end
    provision(1'b0);
    wait_source_counts();

    // Frames taken before the group carries payload again need not reach
    // the add bus, so its checks start from the frames that a share holds
    for (int group = 0; group < GROUPS; group++)
      if (line.gfp_next[group] < int'(frames_started[group]) - SHARE_FRAMES)
        line.gfp_next[group] = int'(frames_started[group]) - SHARE_FRAMES;
  endtask

  // The hold starts between transfers, after the edge just passed
  task automatic hold_receive(int address);
    do begin
      @(posedge line_clk);
      #1.0;
    end while (switch_rx.active_group >= 0);
    switch_rx.hold_enable = 1'b1;
    switch_rx.hold_address = address;
    switch_rx.hold = 1'b1;
  endtask

  task automatic release_receive();
    for (int group = 0; group < GROUPS; group++) switch_rx.transfer_end[group] = switch_rx.cycle;
    switch_rx.hold = 1'b0;
  endtask

  // The small group pauses after its seventh word. Where its eighth word
  // empties the queue, the resume edge ends the transfer and must not select.
  task automatic pause_after_unmarked_end();
    int  ends_start;
    real waited;
    ends_start = switch_rx.pause_ends;
    switch_rx.first_word_peak = 0;
    switch_rx.first_word_limit = FIRST_WORD_CYCLES;
    switch_rx.pause_word[NARROW_GROUP] = PAUSE_WORD;
    waited = 0.0;
    while (switch_rx.pause_ends - ends_start < PAUSE_CASES && waited < PAUSE_LIMIT_US) begin
      wait_us(50.0);
      waited += 50.0;
    end
    do begin
      @(posedge line_clk);
      #1.0;
    end while (switch_rx.active_group >= 0);
    switch_rx.pause_word[NARROW_GROUP] = 0;
    repeat (SETTLE_EDGES) @(posedge line_clk);
    switch_rx.first_word_limit = 0;
    $display("%0d transfers of group %0d ended on an unmarked word before a pause, first word within %0d cycles",
             switch_rx.pause_ends - ends_start, NARROW_GROUP, switch_rx.first_word_peak);
    if (switch_rx.pause_ends - ends_start < PAUSE_CASES)
      fail($sformatf("%0d transfers of group %0d ended on an unmarked word before a pause in %0.0f us, %0d expected",
                     switch_rx.pause_ends - ends_start, NARROW_GROUP, waited, PAUSE_CASES));
  endtask

  // A CORE reset while the switch polls a group with rx_prpa high and
  // selects it at the first edge after tx_ptpa has fallen
  bit watch_fall;

  task automatic select_at_core_reset();
    bit     ready;
    int     edges;
    longint fall_ns;

    for (int group = 0; group < GROUPS; group++) switch_rx.tolerate_until(group, $time + 1000000000);
    hold_transmit();
    hold_receive(WIDE_GROUP);
    edges = 0;
    do begin
      @(posedge line_clk);
      edges++;
      ready = edges > 4 * TX_BURST_WORDS && switch_tx.active_group < 0 && tx_ptpa === 1'b1 && rx_prpa === 1'b1;
    end while (!ready && edges < 10000);
    if (!ready) begin
      fail($sformatf("rx_prpa and tx_ptpa of group %0d never high together before the CORE reset", WIDE_GROUP));
      return;
    end

    // tx_ptpa falls at once with the reset, and rx_enb_n goes low for the
    // next edge only
    line.hold_add();
    watch_fall = 1'b1;
    fork
      spi.write(REG_SOFT_RESET, 16'h0001);
      begin
        @(negedge tx_ptpa);
        if (watch_fall) switch_rx.hold_enable = 1'b0;
      end
    join_none
    for (int step = 0; step < 400 && switch_rx.hold_enable; step++) #50.0;
    watch_fall = 1'b0;
    if (switch_rx.hold_enable) begin
      fail("tx_ptpa did not fall within 20 us of the CORE reset write");
      return;
    end
    fall_ns = $time;
    @(posedge line_clk);
    #1.0;
    switch_rx.hold_enable = 1'b1;
    for (int edge_index = 1; edge_index <= PRPA_WATCH_EDGES; edge_index++) begin
      @(posedge line_clk);
      if (rx_prpa !== 1'b0)
        fail($sformatf("rx_prpa high for group %0d at edge %0d after tx_ptpa fell, in the CORE reset",
                       WIDE_GROUP, edge_index));
    end
    $display("CORE reset seen at %0d ns, selection of group %0d at the next edge", fall_ns, WIDE_GROUP);
    wait_us(5.0);
    release_receive();

    // Frames open at the switch are closed by their closing words
    wait_us(100.0);
    for (int group = 0; group < GROUPS; group++)
      if (switch_rx.frame_open[group])
        fail($sformatf("rx group %0d: frame left open 100 us after the CORE reset", group));
  endtask

  // The switch stops after an odd number of selections since the LINE
  // reset, so that the request toggle of the port stands at 1
  task automatic core_reset_between_transfers();
    do begin
      @(posedge line_clk);
      #1.0;
    end while (switch_rx.active_group >= 0 || switch_rx.selections % 2 == 0);
    switch_rx.hold_enable = 1'b1;
    switch_rx.hold_address = NARROW_GROUP;
    switch_rx.hold = 1'b1;
    $display("switch stopped after %0d selections since the LINE reset", switch_rx.selections);
    line.hold_add();
    hold_transmit();
    for (int group = 0; group < GROUPS; group++) switch_rx.tolerate_until(group, $time + 1000000000);
    spi.write(REG_SOFT_RESET, 16'h0001);
    wait_us(5.0);
    release_transmit();
    release_receive();
  endtask

  task automatic run_receive_resets();
    pulse_reset(RESET_MIN_NS);
    plan_narrow_groups();
    switch_tx.length_mode[NARROW_GROUP] = switch_tx.LENGTH_SHORT;
    switch_tx.length_mode[WIDE_GROUP] = switch_tx.LENGTH_LONGEST;

    // Line alarms
    line_alarm_resets();

    // Traffic on a group of one member beside a group of 62
    provision(1'b0);
    wait_source_counts();
    start_traffic();
    wait_for_frames(1, 6000.0);

    // Pause after an unmarked last word
    pause_after_unmarked_end();

    // Selection in the first edges of a CORE reset, then a LINE reset that
    // brings the request toggle back to 0
    select_at_core_reset();
    line.hold_add();
    hold_receive(NARROW_GROUP);
    soft_reset(16'h0002);
    wait_us(5.0);
    switch_rx.selections = 0;
    release_transmit();
    release_receive();
    after_core_reset();
    wait_recovery("after the CORE reset in a selection");

    // CORE reset between transfers with the request toggle at 1
    core_reset_between_transfers();
    after_core_reset();
    wait_recovery("after the CORE reset between transfers");

    report_traffic();
    check_add_frames();
    check_group_counts();
  endtask

  // --------------------------------------------------------------------------
  // Run sink_changes: LCAS sink changes beside a CRC-3 error, and the add
  // of a member that arrives later than its group
  // --------------------------------------------------------------------------
  // Three far-end LCAS groups. In far packet 3 the SQ 0 member of groups 0
  // and 1 has one SQ bit inverted, so that its packet fails CRC-3, while
  // group 0 puts SQ 1 in DNU (NORM again from packet 5) and group 1 removes
  // SQ 1 and moves SQ 2 down. Group 2 holds 48 members in sequence and one
  // idle member whose path is 350 bytes longer than any of theirs. It sends
  // ADD from packet 2, which reaches the chip after the group's boundary 3.
  localparam int CHANGE_DNU_GROUP    = 0;
  localparam int CHANGE_REMOVE_GROUP = 1;
  localparam int CHANGE_ADD_GROUP    = 2;
  localparam int CHANGE_SMALL_SIZE   = 3;
  localparam int CHANGE_LARGE_SIZE   = 48;
  localparam int CHANGE_DNU_MEMBERS    [CHANGE_SMALL_SIZE] = '{3, 12, 21};
  localparam int CHANGE_REMOVE_MEMBERS [CHANGE_SMALL_SIZE] = '{6, 15, 24};
  localparam int CHANGE_LATE_MEMBER  = 62;
  localparam int CHANGE_LATE_BYTES   = 350;
  localparam int CHANGE_ADD_PACKET   = 2;
  localparam int CHANGE_PACKET       = 3;
  localparam int CHANGE_RETURN       = 5;
  localparam int CHANGE_LAST_PACKET  = 6;
  localparam int CHANGE_SQ_BIT       = 10;
  localparam real CHANGE_POLL_US     = 50.0;
  localparam real CHANGE_READ_US     = 200.0;
  localparam logic [2:0] SINK_ADD    = 3'd1;

  // Add packets, counted by their starts, that may and that must carry the
  // RS-Ack toggle of a group's change
  int change_low  [GROUPS];
  int change_high [GROUPS];
  bit change_done;

  task automatic plan_change_groups();
    bit taken [MEMBERS];
    int count;
    line.gen_origin = longint'(1) << 40;
    for (int member = 0; member < MEMBERS; member++) taken[member] = 1'b0;
    for (int group = CHANGE_DNU_GROUP; group <= CHANGE_ADD_GROUP; group++) begin
      line.group_fixed[group] = 1'b0;
      line.group_gid[group] = 1'b1;
      line.gid_checked[group] = 1'b1;
      change_low[group] = 1 << 30;
      change_high[group] = 1 << 30;
    end
    for (int sq = 0; sq < CHANGE_SMALL_SIZE; sq++) begin
      place_source_member(CHANGE_DNU_MEMBERS[sq], CHANGE_DNU_GROUP, sq);
      place_source_member(CHANGE_REMOVE_MEMBERS[sq], CHANGE_REMOVE_GROUP, sq);
      taken[CHANGE_DNU_MEMBERS[sq]] = 1'b1;
      taken[CHANGE_REMOVE_MEMBERS[sq]] = 1'b1;
    end
    taken[CHANGE_LATE_MEMBER] = 1'b1;
    count = 0;
    for (int member = 0; member < MEMBERS && count < CHANGE_LARGE_SIZE; member++) begin
      if (taken[member]) continue;
      place_source_member(member, CHANGE_ADD_GROUP, count);
      count++;
    end
    for (int member = 0; member < MEMBERS; member++) begin
      if (!line.generated[member]) continue;
      line.gen_ctrl[member] = (line.member_sq[member] == ((line.member_group[member] == CHANGE_ADD_GROUP)
                               ? CHANGE_LARGE_SIZE : CHANGE_SMALL_SIZE) - 1) ? CTRL_EOS : CTRL_NORM;
      line.gen_sq[member] = 6'(line.member_sq[member]);
    end

    // Idle until its ADD, on a path 350 bytes longer than the group's
    place_source_member(CHANGE_LATE_MEMBER, CHANGE_ADD_GROUP, CHANGE_LARGE_SIZE);
    line.member_delay[CHANGE_LATE_MEMBER] = 48 + CHANGE_LATE_BYTES;
    line.gen_ctrl[CHANGE_LATE_MEMBER] = CTRL_IDLE;
    line.gen_sq[CHANGE_LATE_MEMBER] = 6'd63;
    for (int member = 0; member < MEMBERS; member++) begin
      line.gen_next_ctrl[member] = line.gen_ctrl[member];
      line.gen_next_sq[member] = line.gen_sq[member];
    end
    line.build_tables();
    line.start_far_end();
  endtask

  // A waited flag or SQ below 0 is not checked
  task automatic expect_change_member(int member, logic [2:0] code, bit read, int waited, int sq, string when);
    logic [15:0] status;
    logic [15:0] sink_sq;
    spi.read(member_address(member, MEMBER_STATUS), status);
    spi.read(member_address(member, MEMBER_SINK_SQ), sink_sq);
    if (status[7:5] != code || status[MEMBER_READ] !== read || (waited >= 0 && status[MEMBER_WAITED] !== waited[0])
        || (sq >= 0 && sink_sq[5:0] != 6'(sq)))
      fail($sformatf("%s: member %0d of group %0d has sink state %0d, read %b, waited %b, SQ %0d; %0d, %b, %0d and %0d expected",
                     when, member, line.member_group[member], status[7:5], status[MEMBER_READ],
                     status[MEMBER_WAITED], sink_sq[5:0], code, read, waited, sq));
  endtask

  task automatic expect_change_count(int group, int count, string when);
    logic [15:0] status;
    spi.read(group_address(group, GROUP_COUNTS), status);
    if (status[14:8] != 7'(count))
      fail($sformatf("%s: group %0d reads %0d members, %0d expected", when, group, status[14:8], count));
  endtask

  // Applied state of the three groups after the boundary of far packet
  // number packet
  task automatic expect_change_state(int packet);
    string when;
    bit    dnu;
    bit    moved;
    when = $sformatf("after boundary %0d", packet);
    dnu = (packet > CHANGE_PACKET && packet <= CHANGE_RETURN);
    moved = (packet > CHANGE_PACKET);
    expect_change_member(CHANGE_DNU_MEMBERS[0], SINK_NORM, 1'b1, 1'b1, 0, when);
    expect_change_member(CHANGE_DNU_MEMBERS[1], dnu ? SINK_DNU : SINK_NORM, !dnu, 1'b1, 1, when);
    expect_change_member(CHANGE_DNU_MEMBERS[2], SINK_EOS, 1'b1, 1'b1, 2, when);
    expect_change_count(CHANGE_DNU_GROUP, dnu ? 2 : 3, when);
    expect_change_member(CHANGE_REMOVE_MEMBERS[0], SINK_NORM, 1'b1, 1'b1, 0, when);
    expect_change_member(CHANGE_REMOVE_MEMBERS[1], moved ? SINK_IDLE : SINK_NORM, !moved, moved ? 0 : 1,
                         moved ? -1 : 1, when);
    expect_change_member(CHANGE_REMOVE_MEMBERS[2], SINK_EOS, 1'b1, 1'b1, moved ? 1 : 2, when);
    expect_change_count(CHANGE_REMOVE_GROUP, moved ? 2 : 3, when);
    expect_change_member(line.sq_member[CHANGE_ADD_GROUP][0], SINK_NORM, 1'b1, 1'b1, 0, when);
    expect_change_member(line.sq_member[CHANGE_ADD_GROUP][CHANGE_LARGE_SIZE - 1], SINK_EOS, 1'b1, 1'b1,
                         CHANGE_LARGE_SIZE - 1, when);
    expect_change_member(CHANGE_LATE_MEMBER, moved ? SINK_ADD : SINK_IDLE, 1'b0, moved ? 1 : -1,
                         moved ? CHANGE_LARGE_SIZE : -1, when);
    expect_change_count(CHANGE_ADD_GROUP, CHANGE_LARGE_SIZE, when);
  endtask

  // The boundary that applies a member's change lies between the last poll
  // that shows the old sink state and the first that shows the new one. An
  // add packet that starts between the two may or may not carry its toggle.
  // A late boundary is still found, so that RS-Ack is judged against it.
  task automatic find_change_boundary(int group, int member, logic [2:0] code);
    logic [15:0] status;
    int          old_starts;
    bit          late;
    late = 1'b0;
    wait (line.gen_packet_number == CHANGE_PACKET + 1);
    do begin
      old_starts = line.add_packet_starts;
      wait_us(CHANGE_POLL_US);
      spi.read(member_address(member, MEMBER_STATUS), status);
      if (status[7:5] != code && line.gen_packet_number > CHANGE_PACKET + 1 && !late) begin
        fail($sformatf("member %0d of group %0d: sink state %0d when far packet %0d starts, %0d expected from boundary %0d",
                       member, group, status[7:5], CHANGE_PACKET + 2, code, CHANGE_PACKET + 1));
        late = 1'b1;
      end
    end while (status[7:5] != code && !change_done);
    if (status[7:5] != code) return;
    change_low[group] = old_starts + 1;
    change_high[group] = line.add_packet_starts + 1;
  endtask

  // RS-Ack sent by a group, read 200 us after each add packet start and
  // compared with bit 21 of that packet on the add bus. A change applied at a
  // boundary at which a waited packet was lost is acknowledged held boundaries
  // later (specification 9.5, rule 2).
  task automatic watch_rs_ack(int group, bit toggles, int held);
    logic [15:0] status;
    logic        base;
    logic        expected;
    logic        sent;
    int          member;
    int          index;
    int          previous;
    int          changed;
    member = line.sq_member[group][0];
    spi.read(group_address(group, GROUP_STATUS), status);
    base = status[GROUP_RS_ACK];
    previous = -1;
    changed = 0;
    sent = base;
    while (1) begin
      index = line.add_packet_starts;
      wait (line.add_packet_starts != index || change_done);
      if (change_done) break;
      index = line.add_packet_starts;
      wait_us(CHANGE_READ_US);
      if (previous >= 0 && (line.add_rs_packet[member] != previous || line.add_rs_ack[member] !== sent))
        fail($sformatf("group %0d: add packet %0d sent RS-Ack %b on member %0d (packet %0d seen), GROUP_STATUS %b",
                       group, previous, line.add_rs_ack[member], member, line.add_rs_packet[member], sent));
      spi.read(group_address(group, GROUP_STATUS), status);
      sent = status[GROUP_RS_ACK];
      if (!toggles || index < change_low[group] + held) expected = base;
      else if (index >= change_high[group] + held) expected = !base;
      else expected = sent;
      if (index >= change_high[group] + held) changed++;
      if (sent !== expected)
        fail($sformatf("group %0d: RS-Ack %b in add packet %0d, %b expected (change applied before add packet %0d, acknowledged %0d boundaries later)",
                       group, sent, index, expected, change_high[group], held));
      previous = index;
    end
    if (toggles && changed == 0)
      fail($sformatf("group %0d: no add packet seen after the boundary that applied its change", group));
  endtask

  task automatic run_sink_changes();
    int frames_mark [GROUPS];
    int errors_mark [GROUPS];
    int lost_mark   [GROUPS];

    pulse_reset(RESET_MIN_NS);
    plan_change_groups();
    provision(1'b1);
    wait (line.k4_locked);
    line.gen_origin = line.far_origin();
    for (int group = CHANGE_DNU_GROUP; group <= CHANGE_ADD_GROUP; group++) begin
      switch_rx.source_of[group] = GROUPS + group;
      switch_rx.next_index[group] = 0;
      switch_rx.lossy[group] = 1'b1;
      switch_rx.lossy_first[group] = 1'b1;
      switch_rx.group_on[group] = 1'b1;
    end
    switch_rx.running = 1'b1;
    wait (line.source_heads > 0);
    line.labels_settled = 1'b1;

    // Packet 2: the late member sends ADD
    wait (line.gen_packet_number == CHANGE_ADD_PACKET - 1);
    line.gen_next_ctrl[CHANGE_LATE_MEMBER] = CTRL_ADD;
    line.gen_next_sq[CHANGE_LATE_MEMBER] = 6'(CHANGE_LARGE_SIZE);

    // Packet 3: the changes, beside a CRC-3 error on SQ 0 of groups 0 and 1
    wait (line.gen_packet_number == CHANGE_PACKET - 1);
    for (int group = CHANGE_DNU_GROUP; group <= CHANGE_REMOVE_GROUP; group++) begin
      int member;
      member = line.sq_member[group][0];
      spi.write(receive_address(member, RX_ALARMS), ALARMS_ALL);
      line.gen_flip_packet[member] = CHANGE_PACKET;
      line.gen_flip_bit[member] = CHANGE_SQ_BIT;
    end
    line.gen_next_ctrl[CHANGE_DNU_MEMBERS[1]] = CTRL_DNU;
    line.gen_next_ctrl[CHANGE_REMOVE_MEMBERS[1]] = CTRL_IDLE;
    line.gen_next_sq[CHANGE_REMOVE_MEMBERS[1]] = 6'd63;
    line.gen_next_sq[CHANGE_REMOVE_MEMBERS[2]] = 6'd1;

    // Every group read in sequence before the changes
    wait (line.gen_packet_number == CHANGE_PACKET);
    change_done = 1'b0;
    fork
      watch_rs_ack(CHANGE_DNU_GROUP, 1'b0, 0);
      watch_rs_ack(CHANGE_REMOVE_GROUP, 1'b1, 1);
      watch_rs_ack(CHANGE_ADD_GROUP, 1'b1, 0);
      find_change_boundary(CHANGE_REMOVE_GROUP, CHANGE_REMOVE_MEMBERS[1], SINK_IDLE);
      find_change_boundary(CHANGE_ADD_GROUP, CHANGE_LATE_MEMBER, SINK_ADD);
    join_none
    wait_us(SINK_SETTLE_US);
    expect_change_state(CHANGE_PACKET);
    for (int group = CHANGE_DNU_GROUP; group <= CHANGE_ADD_GROUP; group++) begin
      if (switch_rx.frames_good[group] == 0) fail($sformatf("rx group %0d delivered no frame before the changes", group));
      frames_mark[group] = switch_rx.frames_good[group];
      errors_mark[group] = switch_rx.frames_error[group];
      lost_mark[group] = switch_rx.frames_lost[group];
    end

    for (int packet = CHANGE_PACKET + 1; packet <= CHANGE_LAST_PACKET; packet++) begin
      wait (line.gen_packet_number == packet);
      if (packet == CHANGE_RETURN - 1) line.gen_next_ctrl[CHANGE_DNU_MEMBERS[1]] = CTRL_NORM;
      wait_us(SINK_SETTLE_US);
      expect_change_state(packet);
      if (packet == CHANGE_PACKET + 1) begin
        if (line.gen_flips != 2) fail($sformatf("%0d far packets sent with an inverted bit, 2 expected", line.gen_flips));
        for (int group = CHANGE_DNU_GROUP; group <= CHANGE_REMOVE_GROUP; group++) begin
          spi.expect_read(receive_address(line.sq_member[group][0], RX_ALARMS), ALARM_CRC_ERROR, ALARM_CRC_ERROR);
          spi.expect_read(receive_address(line.sq_member[group][0], RX_STATE), STATE_CRC_FAILURE, 16'h0000);
        end
      end
      for (int group = CHANGE_DNU_GROUP; group <= CHANGE_ADD_GROUP; group++) begin
        if (switch_rx.frames_good[group] - frames_mark[group] < 2)
          fail($sformatf("rx group %0d delivered %0d good frames in the packet before boundary %0d, at least 2 expected",
                         group, switch_rx.frames_good[group] - frames_mark[group], packet));
        frames_mark[group] = switch_rx.frames_good[group];
      end
    end

    // Frames whole throughout
    change_done = 1'b1;
    for (int group = CHANGE_DNU_GROUP; group <= CHANGE_ADD_GROUP; group++)
      if (switch_rx.frames_error[group] != errors_mark[group] || switch_rx.frames_lost[group] != lost_mark[group])
        fail($sformatf("rx group %0d: %0d frames with rx_err and %0d lost from far packet %0d to %0d", group,
                       switch_rx.frames_error[group] - errors_mark[group],
                       switch_rx.frames_lost[group] - lost_mark[group], CHANGE_PACKET, CHANGE_LAST_PACKET));
    report_traffic();
  endtask

  // --------------------------------------------------------------------------
  // Run realign: a late fixed member, a member that realigns, a LINE reset
  // --------------------------------------------------------------------------
  localparam int     LATE_GROUP          = 0;
  localparam int     REALIGN_GROUP       = 1;
  localparam int     LATE_SQ             = 5;
  localparam int     LATE_EXTRA          = 480;
  localparam int     NEAR_SPREAD         = 60;
  localparam int     REALIGN_BASE        = 540;
  localparam int     GROUP_SPREAD        = 408;
  localparam int     PATH_STEP           = 899;
  localparam real    PATH_STEP_US        = 3000.0;
  localparam real    REALIGN_POLL_US     = 250.0;
  localparam real    REALIGN_LIMIT_US    = 40000.0;
  localparam real    FIRST_PACKET_US     = 20000.0;
  localparam real    LATE_SETTLE_US      = 4000.0;
  localparam real    SYNC_LIMIT_US       = 60000.0;
  localparam real    ALIGN_POLL_US       = 1000.0;
  localparam real    LINE_WATCH_US       = 20000.0;
  localparam real    LINE_READ_BOUND_US  = 19000.0;
  localparam real    LINE_BASELINE_US    = 2000.0;
  localparam longint NEVER_NS            = 64'd1_000_000_000_000;
  localparam logic [15:0] STATE_MULTIFRAME = 16'h0002;
  localparam logic [15:0] ALARM_MULTIFRAME = 16'h0002;
  localparam int     CONTEXT_MFAS_SLICE  = 1;
  localparam int     CONTEXT_MFAS_BIT    = 1;
  localparam int     CONTEXT_MFI_SLICE   = 3;
  localparam int     CONTEXT_MFI_BIT     = 6;

  // Fixed groups of 14, 16, 4 and 5 members, interleaved over the banks,
  // with SQ in reverse member order. The rest stay unprovisioned.
  int realign_sizes [GROUPS] = '{14, 16, 4, 5};

  function automatic logic [15:0] context_address(int member, int slice);
    return REG_CONTEXT + 16'(4 * member + slice);
  endfunction

  task automatic plan_realign_groups();
    int filled [GROUPS];
    for (int group = 0; group < GROUPS; group++) filled[group] = 0;
    for (int member = 0; member < MEMBERS; member++) begin
      int group;
      group = -1;
      for (int step = 0; step < GROUPS && group < 0; step++)
        if (filled[(member + step) % GROUPS] < realign_sizes[(member + step) % GROUPS])
          group = (member + step) % GROUPS;
      if (group < 0) continue;
      line.member_group[member] = group;
      line.member_sq[member] = realign_sizes[group] - 1 - filled[group];
      line.member_label[member] = 1'b1;
      filled[group]++;
    end

    // Group 0: 13 members within 60 bytes and SQ 5 trailing them by 480.
    // Group 1 spans 408 bytes above a base that lets its slowest member
    // (SQ 0) take a path 899 bytes shorter. Groups 2 and 3 span 408 bytes.
    for (int member = 0; member < MEMBERS; member++) begin
      int group;
      int sq;
      group = line.member_group[member];
      sq = line.member_sq[member];
      if (group == LATE_GROUP)
        line.member_delay[member] = (sq == LATE_SQ) ? 40 + NEAR_SPREAD + LATE_EXTRA
                                                    : 40 + int'($urandom_range(0, NEAR_SPREAD));
      else if (group >= 0) begin
        int base;
        base = (group == REALIGN_GROUP) ? REALIGN_BASE : 40;
        if (sq == 0) line.member_delay[member] = base + GROUP_SPREAD;
        else if (sq == 1) line.member_delay[member] = base;
        else line.member_delay[member] = base + int'($urandom_range(0, GROUP_SPREAD));
      end
    end
    line.build_tables();
    line.start_far_end();
  endtask

  // A fixed member that trails the most advanced live member by more than
  // 440 bytes fails the delay check on its own, and the others stay clean
  task automatic check_late_member();
    logic [15:0] state;
    logic [15:0] status;
    real         waited;
    int          late;
    late = line.sq_member[LATE_GROUP][LATE_SQ];
    waited = 0.0;
    do begin
      wait_us(START_POLL_US);
      waited += START_POLL_US;
      spi.read(sink_address(LATE_GROUP, 0), state);
    end while (state[1:0] != 2'd2 && waited < SYNC_LIMIT_US);
    if (state[1:0] != 2'd2)
      fail($sformatf("group %0d with a trailing member not in GFP sync %0.0f us after provisioning", LATE_GROUP, waited));
    else
      $display("group %0d in GFP sync at %0t", LATE_GROUP, $time);
    wait_us(LATE_SETTLE_US);
    for (int sq = 0; sq < line.group_size[LATE_GROUP]; sq++) begin
      int member;
      member = line.sq_member[LATE_GROUP][sq];
      spi.read(member_address(member, MEMBER_STATUS), status);
      if (member == late && status[MEMBER_DELAY_FAIL] !== 1'b1)
        fail($sformatf("member %0d trailing group %0d by %0d bytes: status %h, delay fail expected",
                       member, LATE_GROUP, LATE_EXTRA, status));
      if (member != late && status[11:10] !== 2'b00)
        fail($sformatf("member %0d of group %0d: status %h beside the trailing member %0d, no fail expected",
                       member, LATE_GROUP, status, late));
    end
  endtask

  // The slowest member of group 1 takes a path 899 bytes shorter for 3 ms,
  // loses its K4 multiframe and finds it again. Until its first packet
  // after that it is read as filler: the others stay out of delay fail and
  // the group goes on delivering frames, with rx_err.
  task automatic realign_member();
    logic [15:0] state;
    logic [15:0] status;
    logic [15:0] slice;
    bit          reported [MEMBERS];
    int          member;
    int          frames_before;
    int          delivered;
    real         waited;
    realtime     aligned_at;
    member = line.sq_member[REALIGN_GROUP][0];
    for (int other = 0; other < MEMBERS; other++) reported[other] = 1'b0;

    waited = 0.0;
    while (switch_rx.frames_good[REALIGN_GROUP] < 2 && waited < SYNC_LIMIT_US) begin
      wait_us(100.0);
      waited += 100.0;
    end
    if (switch_rx.frames_good[REALIGN_GROUP] < 2)
      fail($sformatf("group %0d delivered %0d frames before its path change", REALIGN_GROUP,
                     switch_rx.frames_good[REALIGN_GROUP]));

    switch_rx.tolerate_until(REALIGN_GROUP, NEVER_NS);
    line.change_delay(member, line.member_delay[member] - PATH_STEP);
    wait_us(PATH_STEP_US);
    line.change_delay(member, line.member_delay[member] + PATH_STEP);
    $display("member %0d of group %0d back on its own path at %0t", member, REALIGN_GROUP, $time);

    waited = 0.0;
    do begin
      wait_us(REALIGN_POLL_US);
      waited += REALIGN_POLL_US;
      spi.read(receive_address(member, RX_STATE), state);
    end while (!(state & STATE_MULTIFRAME) && waited < REALIGN_LIMIT_US);
    if (!(state & STATE_MULTIFRAME)) begin
      fail($sformatf("member %0d kept its K4 multiframe %0.0f us after its path changed back", member, waited));
      return;
    end
    waited = 0.0;
    do begin
      wait_us(REALIGN_POLL_US);
      waited += REALIGN_POLL_US;
      spi.read(receive_address(member, RX_STATE), state);
    end while (state != 16'h0000 && waited < REALIGN_LIMIT_US);
    if (state != 16'h0000) begin
      fail($sformatf("member %0d not aligned again %0.0f us after losing its K4 multiframe (state %h)",
                     member, waited, state));
      return;
    end
    aligned_at = $realtime;
    $display("member %0d aligned again at %0t", member, aligned_at);
    spi.read(context_address(member, CONTEXT_MFI_SLICE), slice);
    if (slice[CONTEXT_MFI_BIT]) begin
      fail($sformatf("member %0d has a packet as soon as it is aligned again", member));
      return;
    end

    frames_before = switch_rx.frames_good[REALIGN_GROUP] + switch_rx.frames_error[REALIGN_GROUP];
    do begin
      wait_us(REALIGN_POLL_US);
      spi.read(context_address(member, CONTEXT_MFI_SLICE), slice);
      if (slice[CONTEXT_MFI_BIT]) break;
      for (int sq = 1; sq < line.group_size[REALIGN_GROUP]; sq++) begin
        int other;
        other = line.sq_member[REALIGN_GROUP][sq];
        spi.read(member_address(other, MEMBER_STATUS), status);
        if (status[11:10] !== 2'b00 && !reported[other]) begin
          fail($sformatf("member %0d of group %0d: status %h %0.2f ms after member %0d aligned again without a packet, no fail expected",
                         other, REALIGN_GROUP, status, ($realtime - aligned_at) / 1.0e6, member));
          reported[other] = 1'b1;
        end
      end
    end while ($realtime - aligned_at < FIRST_PACKET_US * 1000.0);
    delivered = switch_rx.frames_good[REALIGN_GROUP] + switch_rx.frames_error[REALIGN_GROUP] - frames_before;
    $display("member %0d took its first packet %0.2f ms after it was aligned again, group %0d delivered %0d frames meanwhile",
             member, ($realtime - aligned_at) / 1.0e6, REALIGN_GROUP, delivered);
    if (!slice[CONTEXT_MFI_BIT])
      fail($sformatf("member %0d took no packet %0.0f us after it was aligned again", member, FIRST_PACKET_US));
    if (delivered == 0)
      fail($sformatf("group %0d delivered no frame in the %0.2f ms in which member %0d was aligned without a packet",
                     REALIGN_GROUP, ($realtime - aligned_at) / 1.0e6, member));
  endtask

  // Bytes lost in a LINE reset run to the next drop frame start and leave
  // each member's byte index short until its next V5, so its next K4 byte
  // is taken from the wrong position. The reset is written just after a
  // frame start while the add side sends K4 multiframe bit 7, so that this
  // byte falls in MFAS frames 0 to 10 for every delay of the run.
  localparam int RESET_K4_BIT = 7;

  // End of the reset write, for a watch of the drop bus
  event    line_reset_written;
  realtime line_reset_end;

  // When set, the reset waits for the step to bit 7 and so falls in add TU
  // frame 1, which carries V5
  bit      reset_at_step;

  initial reset_at_step = 1'b0;

  task automatic wait_mfas_frame();
    if (reset_at_step) wait (line.k4_bit != RESET_K4_BIT);
    wait (line.k4_locked && line.k4_bit == RESET_K4_BIT);
    @(negedge line_clk);
    while (!drop_c1j1) @(negedge line_clk);
  endtask

  // A LINE reset alone keeps every member's K4 multiframe and frame count,
  // so no MFAS check fails, and each group is read again within 18.4 ms.
  // Its first short frames are then delivered within 0.6 ms more.
  task automatic line_reset_alignment(int skipped_group);
    logic [15:0] state;
    logic [15:0] slice;
    logic [15:0] alarms;
    bit          tracked [MEMBERS];
    bit          reported [MEMBERS];
    int          frames_before [GROUPS];
    realtime     read_again [GROUPS];
    realtime     reset_time;
    for (int member = 0; member < MEMBERS; member++) begin
      tracked[member] = line.member_group[member] >= 0;
      reported[member] = 1'b0;
      if (!tracked[member]) continue;
      spi.read(receive_address(member, RX_STATE), state);
      if (state & STATE_MULTIFRAME) fail($sformatf("member %0d out of its K4 multiframe before the LINE reset", member));
      spi.write(receive_address(member, RX_ALARMS), ALARMS_ALL);
    end

    wait_mfas_frame();
    $display("LINE reset at %0t", $time);
    for (int group = 0; group < GROUPS; group++) begin
      line.lenient[group] = 1'b1;
      if (group != skipped_group) switch_rx.tolerate_until(group, $time + 2000000);
      read_again[group] = 0;
    end
    line.check_overhead = 1'b0;
    reset_time = $realtime;
    soft_reset(16'h0002);
    line_reset_end = $realtime;
    -> line_reset_written;
    wait_us(20.0);
    restart_add_checks();
    line.labels_settled = 1'b1;
    wait_us(600.0);
    line.check_overhead = 1'b1;

    // Frames still queued at the reset leave first
    wait_us(LINE_BASELINE_US - 620.0);
    for (int group = 0; group < GROUPS; group++) begin
      line.lenient_release[group] = 1'b1;
      frames_before[group] = switch_rx.frames_good[group];
    end
    fork
      while ($realtime - reset_time < LINE_WATCH_US * 1000.0) begin
        wait_us(100.0);
        for (int group = 0; group < GROUPS; group++)
          if (read_again[group] == 0 && switch_rx.frames_good[group] > frames_before[group])
            read_again[group] = $realtime;
      end
      while ($realtime - reset_time < LINE_WATCH_US * 1000.0) begin
        for (int member = 0; member < MEMBERS; member++) begin
          if (!tracked[member] || reported[member]) continue;
          spi.read(receive_address(member, RX_STATE), state);
          spi.read(context_address(member, CONTEXT_MFAS_SLICE), slice);
          if (state & STATE_MULTIFRAME) begin
            fail($sformatf("member %0d: K4 multiframe lost %0.2f ms after the LINE reset", member,
                           ($realtime - reset_time) / 1.0e6));
            reported[member] = 1'b1;
          end else if (slice[CONTEXT_MFAS_BIT]) begin
            fail($sformatf("member %0d: MFAS check failed %0.2f ms after the LINE reset", member,
                           ($realtime - reset_time) / 1.0e6));
            reported[member] = 1'b1;
          end
        end
        wait_us(ALIGN_POLL_US);
      end
    join

    for (int member = 0; member < MEMBERS; member++) begin
      if (!tracked[member]) continue;
      spi.read(receive_address(member, RX_ALARMS), alarms);
      if ((alarms & ALARM_MULTIFRAME) && !reported[member])
        fail($sformatf("member %0d: loss of multiframe seen after the LINE reset (alarms %h)", member, alarms));
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group == skipped_group) continue;
      if (read_again[group] == 0)
        fail($sformatf("group %0d delivered no frame %0.1f ms after the LINE reset", group, LINE_WATCH_US / 1000.0));
      else begin
        $display("group %0d delivers again %0.2f ms after the LINE reset", group,
                 (read_again[group] - reset_time) / 1.0e6);
        if (read_again[group] - reset_time > LINE_READ_BOUND_US * 1000.0)
          fail($sformatf("group %0d delivers again %0.2f ms after the LINE reset, %0.1f ms at most",
                         group, (read_again[group] - reset_time) / 1.0e6, LINE_READ_BOUND_US / 1000.0));
      end
    end
  endtask

  task automatic run_realign();
    pulse_reset(RESET_MIN_NS);
    plan_realign_groups();
    for (int group = 0; group < GROUPS; group++)
      if (group != LATE_GROUP) switch_tx.length_mode[group] = switch_tx.LENGTH_SHORT;
    provision(1'b0);
    wait_source_counts();
    start_traffic();
    switch_rx.tolerate_until(LATE_GROUP, NEVER_NS);

    // The trailing member on group 0 and the realignment on group 1 run
    // side by side, the LINE reset after both
    fork
      check_late_member();
      realign_member();
    join
    line_reset_alignment(LATE_GROUP);
    report_traffic();
  endtask

  // --------------------------------------------------------------------------
  // Run realign_v5: a LINE reset that costs members two V5s in a row
  // --------------------------------------------------------------------------
  localparam int  V5_FIRST_MEMBER = 47;
  localparam int  V5_GROUP_SIZE   = 4;
  localparam real V5_WATCH_US     = 700.0;
  localparam real V5_GAP_US       = 510.0;
  localparam real V5_REOPEN_US    = 2.0;
  localparam logic [15:0] ALARM_V5 = 16'h0001;

  // The reset lands early in a drop frame that is also add TU frame 1. A
  // path of 141 to 174 bytes puts a member's drop V5 later in that frame,
  // where the drop FIFO discards it, and loops its next V5 from the add V5
  // that the reset blanks. Members 47 to 62 are used because their add V5
  // comes last in the V5 round.
  int v5_delays [GROUPS][V5_GROUP_SIZE] = '{'{40, 150, 168, 320},
                                            '{60, 144, 171, 280},
                                            '{90, 155, 162, 400},
                                            '{120, 147, 158, 360}};

  task automatic plan_v5_groups();
    for (int member = V5_FIRST_MEMBER; member < MEMBERS; member++) begin
      int group;
      int sq;
      group = member % GROUPS;
      sq = (member - V5_FIRST_MEMBER) / GROUPS;
      line.member_group[member] = group;
      line.member_sq[member] = sq;
      line.member_label[member] = 1'b1;
      line.member_delay[member] = v5_delays[group][sq];
    end
    line.build_tables();
    line.start_far_end();
  endtask

  // Seen from the far end: a drop V5 that comes after the reset write and
  // before the drop frame start at which the FIFO takes bytes again, with
  // no V5 of the same member in the next multiframe
  task automatic watch_lost_v5(output int lost);
    realtime discarded [MEMBERS];
    realtime reopened;
    int      member;
    for (int other = 0; other < MEMBERS; other++) discarded[other] = 0;
    reopened = 0;
    @(line_reset_written);

    while ($realtime - line_reset_end < V5_WATCH_US * 1000.0) begin
      @(negedge line_clk);
      if (reopened == 0 && drop_c1j1 && $realtime - line_reset_end > V5_REOPEN_US * 1000.0)
        reopened = $realtime;
      if (!drop_spe || !drop_v5) continue;
      member = line.position_member[line.line_position];
      if (line.member_group[member] < 0) continue;
      if (reopened == 0)
        discarded[member] = $realtime;
      else if (discarded[member] > 0 && $realtime - discarded[member] < V5_GAP_US * 1000.0)
        discarded[member] = -1;
    end

    lost = 0;
    for (int other = 0; other < MEMBERS; other++)
      if (discarded[other] > 0) begin
        $display("member %0d: V5 at %0t in the discarded span, none in the next multiframe", other,
                 discarded[other]);
        lost++;
      end
  endtask

  task automatic run_realign_v5();
    logic [15:0] alarms;
    int          lost;
    pulse_reset(RESET_MIN_NS);
    plan_v5_groups();
    for (int group = 0; group < GROUPS; group++) switch_tx.length_mode[group] = switch_tx.LENGTH_SHORT;
    provision(1'b0);
    wait_source_counts();
    start_traffic();
    wait_for_frames(2, SYNC_LIMIT_US);

    reset_at_step = 1'b1;
    fork
      line_reset_alignment(-1);
      watch_lost_v5(lost);
    join

    // Without a member that lost two V5s the case is not exercised
    if (lost == 0)
      fail("LINE reset: 0 members lost a V5 in the reset and the next V5 on the drop bus, at least 1 expected");
    for (int member = 0; member < MEMBERS; member++) begin
      if (line.member_group[member] < 0) continue;
      spi.read(receive_address(member, RX_ALARMS), alarms);
      if (alarms & ALARM_V5)
        fail($sformatf("member %0d: loss of V5 seen after the LINE reset (alarms %h), none expected", member, alarms));
    end
    report_traffic();
  endtask

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------
  string test_name;
  real   limit_ms;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    test_mode = 1'b0;

    rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "spi";
    case (test_name)
      "spi":         limit_ms = 4.0;
      "workload":    limit_ms = 60.0;
      "narrow":      limit_ms = 55.0;
      "lcas":        limit_ms = 170.0;
      "rsack":       limit_ms = 180.0;
      "lcas_source": limit_ms = 340.0;
      "receive_resets": limit_ms = 200.0;
      "sink_changes": limit_ms = 180.0;
      "realign":     limit_ms = 200.0;
      "realign_v5":  limit_ms = 100.0;
      default:       limit_ms = 2.0;
    endcase
    check_coders();
    check_model_vectors();

    // The simulator applies an asynchronous reset only at an edge of its
    // net, so rst_n stays high until every reset net has released from the
    // random start, and the run's first reset then gives each a falling edge.
    // A soft reset pulse left running (up to 128 counts) or one stray write to
    // SOFT_RESET can hold a domain reset for about 140 core cycles, and the
    // LINE synchronizer adds three line cycles. 320 core cycles cover twice
    // that. The add checks are held meanwhile, because the add bus is not
    // yet reset.
    #1.0;
    line.hold_add();
    #(POWER_UP_CYCLES * core_period_ns);
    case (test_name)
      "spi":         run_spi();
      "bist":        run_bist();
      "workload":    run_workload();
      "narrow":      run_narrow();
      "lcas":        run_lcas();
      "rsack":       run_rsack();
      "lcas_source": run_lcas_source();
      "receive_resets": run_receive_resets();
      "sink_changes": run_sink_changes();
      "realign":     run_realign();
      "realign_v5":  run_realign_v5();
      default:       fail($sformatf("no run named %s", test_name));
    endcase
    $display("simulated time %0.3f ms", $realtime / 1.0e6);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2.0;
    wait (limit_ms > 0.0);
    #(limit_ms * 1.0e6);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
