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
  localparam real RESET_MIN_NS      = 3.0 * 51.44;

  // Registers
  localparam logic [15:0] REG_CHIP_ID       = 16'h0000;
  localparam logic [15:0] REG_REVISION      = 16'h0001;
  localparam logic [15:0] REG_SOFT_RESET    = 16'h0002;
  localparam logic [15:0] REG_BIST_CONTROL  = 16'h0040;
  localparam logic [15:0] REG_BIST_STATUS   = 16'h0041;
  localparam logic [15:0] REG_BIST_FAIL_MAP = 16'h0042;
  localparam logic [15:0] REG_MEMBER_CONFIG = 16'h0400;
  localparam logic [15:0] REG_GROUP_CONFIG  = 16'h0780;
  localparam logic [15:0] REG_CONTEXT       = 16'h1000;
  localparam logic [15:0] CHIP_ID           = 16'h5643;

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

  // The source takes new tables only at an add packet start, the first one
  // 16 ms after reset, so the switch starts sending just after it
  realtime reset_end_ns;

  task automatic wait_for_tables();
    if ($realtime < reset_end_ns + 16.3e6) #(reset_end_ns + 16.3e6 - $realtime);
  endtask

  task automatic pulse_reset(real length_ns);
    rst_n = 1'b0;
    switch_tx.expect_ptpa_low = 1'b1;
    switch_rx.expect_prpa_low = 1'b1;
    #(length_ns);
    rst_n = 1'b1;
    reset_end_ns = $realtime;
    switch_tx.expect_ptpa_low = 1'b0;
    switch_rx.expect_prpa_low = 1'b0;
  endtask

  // Eight fixed groups over all 63 members, interleaved across the banks,
  // each with SQ in reverse member order so that SQ and column order differ.
  localparam int GROUP_SIZES [GROUPS] = '{15, 11, 9, 8, 7, 6, 4, 3};

  task automatic plan_fixed_groups(int max_spread);
    int member;
    int filled [GROUPS];
    for (int group = 0; group < GROUPS; group++) filled[group] = 0;
    member = 0;
    while (member < MEMBERS) begin
      for (int group = 0; group < GROUPS && member < MEMBERS; group++) begin
        if (filled[group] < GROUP_SIZES[group]) begin
          line.member_group[member] = group;
          line.member_sq[member] = GROUP_SIZES[group] - 1 - filled[group];
          line.member_label[member] = 1'b1;
          filled[group]++;
          member++;
        end
      end
    end
    for (member = 0; member < MEMBERS; member++) begin
      if (line.member_sq[member] == 0) line.member_delay[member] = 40 + max_spread;
      else if (line.member_sq[member] == 1) line.member_delay[member] = 40;
      else line.member_delay[member] = 40 + int'($urandom_range(0, max_spread));
    end
    line.build_tables();
    line.start_far_end();
  endtask

  task automatic provision_fixed_groups();
    for (int group = 0; group < GROUPS; group++)
      spi.write(REG_GROUP_CONFIG + 16'(8 * group), 16'h0001);
    for (int member = 0; member < MEMBERS; member++)
      spi.write(REG_MEMBER_CONFIG + 16'(16 * member),
                16'({1'b1, 1'b1, 3'(line.member_group[member]), 6'(line.member_sq[member])}));
  endtask

  task automatic provision_lcas_groups();
    for (int group = 0; group < GROUPS; group++)
      spi.write(REG_GROUP_CONFIG + 16'(8 * group), line.group_fixed[group] ? 16'h0001 : 16'h0003);
    for (int member = 0; member < MEMBERS; member++)
      spi.write(REG_MEMBER_CONFIG + 16'(16 * member),
                16'({1'b1, 1'b1, 3'(line.member_group[member]), 6'(line.member_sq[member])}));
  endtask

  task automatic start_traffic();
    for (int group = 0; group < GROUPS; group++) begin
      switch_tx.group_on[group] = (line.group_size[group] > 0);
      switch_rx.group_on[group] = (line.group_size[group] > 0);
      line.monitor_on[group] = (line.group_size[group] > 0);
    end
    for (int group = 0; group < GROUPS; group++) begin
      switch_rx.lossy[group] = 1'b1;
      switch_rx.lossy_first[group] = 1'b1;
    end
    switch_tx.running = 1'b1;
    switch_rx.running = 1'b1;
  endtask

  task automatic wait_for_frames(int minimum, real limit_us);
    real waited;
    bit  ready;
    waited = 0.0;
    do begin
      wait_us(100.0);
      waited += 100.0;
      ready = 1'b1;
      for (int group = 0; group < GROUPS; group++)
        if (switch_rx.group_on[group] && switch_rx.frames_good[group] < minimum) ready = 1'b0;
    end while (!ready && waited < limit_us);
    if (!ready) fail($sformatf("fewer than %0d frames per group within %0.0f us", minimum, limit_us));
  endtask

  function automatic void report_traffic();
    for (int group = 0; group < GROUPS; group++)
      $display("group %0d: sent %0d, add side %0d, received %0d, errored %0d, lost %0d", group,
               switch_tx.frames_sent[group], line.gfp_good[group], switch_rx.frames_good[group],
               switch_rx.frames_error[group], switch_rx.frames_lost[group]);
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_spi();
    logic [15:0] data;

    // First frame in the first cycle after the reset ends
    pulse_reset(RESET_MIN_NS);
    spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
    spi.expect_read(REG_REVISION, 16'hFFFF, 16'h0001);
    spi.expect_read(16'h003F, 16'hFFFF, 16'h0000);

    // Context SRAM slices, then the same words against running traffic
    for (int member = 0; member < 4; member++)
      for (int slice = 0; slice < 4; slice++)
        spi.write(REG_CONTEXT + 16'(4 * member + slice), 16'hA5C3 ^ 16'(member * 257) ^ 16'(slice));
    for (int member = 0; member < 4; member++)
      for (int slice = 0; slice < 4; slice++)
        spi.expect_read(REG_CONTEXT + 16'(4 * member + slice), 16'hFFFF,
                        16'hA5C3 ^ 16'(member * 257) ^ 16'(slice));

    // A frame cut short is ignored, and the next one works
    spi_cs_n_glitch();
    spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);

    // Register access after each soft reset, in the first frame after it
    for (int domain = 0; domain < 2; domain++) begin
      spi.write(REG_GROUP_CONFIG, 16'h0001);
      spi.write(REG_SOFT_RESET, 16'(1 << domain));
      spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
      spi.expect_read(REG_GROUP_CONFIG, 16'h0001, (domain == 0) ? 16'h0000 : 16'h0001);
    end
    spi.read(REG_SOFT_RESET, data);
    if (data != 16'h0000) fail($sformatf("SOFT_RESET reads %h", data));
  endtask

  task automatic spi_cs_n_glitch();
    logic [47:0] ignored;
    spi.transfer({8'h00, 8'h02, REG_GROUP_CONFIG + 16'h0008, 16'h0001}, 13, ignored);
    spi.expect_read(REG_GROUP_CONFIG + 16'h0008, 16'h0001, 16'h0000);
  endtask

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

  task automatic run_workload();
    longint window_start;
    real    fill;
    pulse_reset(RESET_MIN_NS);
    plan_fixed_groups(420);
    switch_tx.length_mode[0] = switch_tx.LENGTH_LONGEST;
    provision_fixed_groups();
    wait_for_tables();
    start_traffic();
    wait_us(1200.0);
    line.labels_settled = 1'b1;
    line.fill_on = 1'b1;
    window_start = $time;
    wait_for_frames(4, 12000.0);
    wait_us(1000.0);
    line.fill_on = 1'b0;
    fill = (line.fill_total > 0) ? 100.0 * real'(line.fill_client) / real'(line.fill_total) : 0.0;
    report_traffic();
    check_add_frames();
    $display("FIGURE payload_fill_pct %0.2f", fill);
    $display("FIGURE first_frame_ns %0d", switch_rx.first_frame_ns);
    $display("FIGURE window_start_ns %0d", window_start);
    $display("FIGURE window_end_ns %0d", $time);
    $display("FIGURE cycles %0d", core_cycles);
    if (fill < 99.0) fail($sformatf("payload fill %0.2f%% under 99%%", fill));
  endtask

  // Every group sent frames, and the add side carried them
  task automatic check_add_frames();
    for (int group = 0; group < GROUPS; group++)
      if (line.monitor_on[group] && line.gfp_good[group] == 0)
        fail($sformatf("no frame of group %0d on the add bus", group));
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

  task automatic run_errors();
    int frames_before [GROUPS];
    int failed_member;
    pulse_reset(RESET_MIN_NS);
    plan_fixed_groups(200);
    provision_fixed_groups();
    wait_for_tables();
    start_traffic();
    line.labels_settled = 1'b1;
    wait_for_frames(2, 8000.0);

    // pFCS: one client byte of group 2 changed, that frame ends with rx_err
    line.mark_request[2] = line.MARK_CLIENT;
    wait_for_mark(2);
    switch_rx.error_frame[2] = line.marked_frame[2];

    // cHEC: group 3 hunts again and loses that frame and the PRESYNC one
    line.mark_request[3] = line.MARK_HEADER;
    switch_rx.lossy[3] = 1'b1;
    wait_for_mark(3);
    switch_rx.lossy_until[3] = line.marked_frame[3] + 1;

    // tHEC: that frame of group 7 is discarded
    line.mark_request[7] = line.MARK_TYPE;
    switch_rx.lossy[7] = 1'b1;
    wait_for_mark(7);
    switch_rx.lossy_until[7] = line.marked_frame[7];

    // Oversize frames of group 4 are dropped at the source
    switch_tx.oversize_queue[4] = 2;

    // Group 5 held off for 0.5 ms: its queue fills, the rest of the group's
    // frames go on once the switch polls it again
    for (int group = 0; group < GROUPS; group++) frames_before[group] = switch_rx.frames_good[group];
    switch_rx.lossy[5] = 1'b1;
    switch_rx.paused[5] = 1'b1;
    wait_us(500.0);
    switch_rx.paused[5] = 1'b0;
    switch_rx.lossy_until[5] = int'(frames_started[5]) - 1;

    // A member of group 6 fails in mid traffic; no other group may notice
    failed_member = line.sq_member[6][1];
    line.member_fail[failed_member] = 1'b1;
    switch_rx.lossy[6] = 1'b1;
    for (int group = 0; group < GROUPS; group++) frames_before[group] = switch_rx.frames_good[group];
    wait_us(3000.0);

    report_traffic();
    check_add_frames();
    if (switch_rx.error_frame[2] >= 0) fail("the pFCS frame of group 2 never arrived");
    if (switch_rx.frames_lost[3] != 2)
      fail($sformatf("group 3 lost %0d frames after a cHEC error, 2 expected", switch_rx.frames_lost[3]));
    if (switch_rx.frames_lost[7] != 1)
      fail($sformatf("group 7 lost %0d frames after a tHEC error, 1 expected", switch_rx.frames_lost[7]));
    if (switch_tx.oversize_sent[4] != 2) fail("the oversize frames were not sent");
    if (switch_rx.frames_error[5] == 0) fail("group 5 overflowed without a frame ending in rx_err");
    if (switch_rx.lossy[5]) fail("group 5 did not recover after the hold-off");
    for (int group = 0; group < GROUPS; group++)
      if (group != 6 && switch_rx.frames_good[group] < frames_before[group] + 2)
        fail($sformatf("group %0d stalled after the member failure", group));
  endtask

  // Far-end LCAS: group 7 comes from the far end's own source with 16
  // members, adds a 17th that arrives later than the rest, then removes one.
  localparam int LCAS_GROUP = 7;
  localparam int LCAS_SIZES [GROUPS] = '{10, 8, 8, 7, 6, 4, 3, 17};

  task automatic run_lcas();
    int lcas_members [17];
    int count;
    int joining;
    int leaving;
    pulse_reset(RESET_MIN_NS);

    // Fixed groups 0 to 6 loop back, group 7 is generated
    count = 0;
    for (int member = 0; member < MEMBERS; member++) begin
      int group;
      if (count == 17 || !(member % 4 == 3 || member >= 61)) begin
        group = 0;
        for (int candidate = 0; candidate < LCAS_GROUP; candidate++)
          if (line.group_size[candidate] < LCAS_SIZES[candidate]) begin
            group = candidate;
            break;
          end
        line.member_group[member] = group;
        line.member_sq[member] = line.group_size[group];
        line.member_label[member] = 1'b1;
        line.member_delay[member] = 40 + int'($urandom_range(0, 300));
        line.group_size[group]++;
      end else begin
        lcas_members[count] = member;
        count++;
      end
    end
    while (count < 17) begin
      fail("LCAS group plan short of members");
      count++;
    end
    joining = lcas_members[16];
    leaving = lcas_members[1];
    for (int rank = 0; rank < 17; rank++) begin
      int member;
      member = lcas_members[rank];
      line.member_group[member] = LCAS_GROUP;
      line.member_label[member] = 1'b1;
      line.member_sq[member] = rank;
      line.member_delay[member] = (rank == 16) ? 460 : 40 + int'($urandom_range(0, 200));
      line.generated[member] = 1'b1;
      line.gen_ctrl[member] = (rank == 15) ? CTRL_EOS : (rank == 16) ? CTRL_ADD : CTRL_NORM;
      line.gen_sq[member] = 6'(rank);
      line.gen_next_ctrl[member] = line.gen_ctrl[member];
      line.gen_next_sq[member] = 6'(rank);
    end
    line.group_fixed[LCAS_GROUP] = 1'b0;
    line.gen_source = 8 + LCAS_GROUP;
    line.gen_origin = 2;
    line.build_tables();
    line.start_far_end();

    provision_lcas_groups();

    // Packet 1: the late member joins as EOS
    wait (line.gen_packet_number == 0);
    line.gen_next_ctrl[lcas_members[15]] = CTRL_NORM;
    line.gen_next_ctrl[joining] = CTRL_EOS;
    wait_for_tables();
    start_traffic();
    line.monitor_on[LCAS_GROUP] = 1'b0;
    switch_tx.group_on[LCAS_GROUP] = 1'b0;
    switch_rx.source_of[LCAS_GROUP] = 8 + LCAS_GROUP;
    wait (line.gen_packet_number == 1);
    line.labels_settled = 1'b1;

    // A CRC-3 error in one looped K4 packet of group 1 is discarded, and
    // the member keeps the fields of its last good packet
    line.crc_flip[line.sq_member[1][2]] = 1'b1;

    // Packet 2: member SQ 1 leaves, the ones above move down
    for (int rank = 2; rank < 17; rank++)
      line.gen_next_sq[lcas_members[rank]] = 6'(rank - 1);
    line.gen_next_ctrl[leaving] = CTRL_IDLE;
    line.gen_next_sq[leaving] = 6'd63;
    wait (line.gen_packet_number == 2);
    wait (line.gen_packet_number == 3);
    wait_us(2500.0);

    report_traffic();
    check_add_frames();
    if (switch_rx.frames_good[LCAS_GROUP] < 20) fail("too few frames of the LCAS group");
    if (line.crc_flips != 1) fail("the CRC-3 error was not sent");
    check_lcas_return();
  endtask

  // The chip's sink reports the joining member (SQ 16) OK in its add packet
  // with MFI 2, and toggles RS-Ack once its first read order is set.
  task automatic check_lcas_return();
    if (line.add_packets < 3) begin
      fail("fewer than three add packets seen");
      return;
    end
    if (line.mst_seen[2][LCAS_GROUP] !== 8'b0111_1111)
      fail($sformatf("add packet MFI 2 reports MST %b for SQ 16-23, 01111111 expected",
                     line.mst_seen[2][LCAS_GROUP]));
    if (line.rs_ack_seen[1][LCAS_GROUP] !== 1'b0 || line.rs_ack_seen[2][LCAS_GROUP] !== 1'b1)
      fail($sformatf("RS-Ack %b in MFI 1 and %b in MFI 2, 0 then 1 expected",
                     line.rs_ack_seen[1][LCAS_GROUP], line.rs_ack_seen[2][LCAS_GROUP]));
  endtask

  // Resets of each domain alone and of all together, in mid traffic
  task automatic set_lenient(bit value);
    for (int group = 0; group < GROUPS; group++) begin
      line.lenient[group] = value;
      switch_rx.lossy[group] = value;
      switch_rx.lossy_first[group] = 1'b0;
      switch_rx.lossy_until[group] = -1;
    end
  endtask

  task automatic relock_add();
    line.unlock_add();
    line.add_packets = 0;
    for (int group = 0; group < GROUPS; group++) line.restart_gfp(group);
  endtask

  task automatic expect_add_recovery(string reset_name, real limit_us);
    int add_before [GROUPS];
    bit recovered;
    real waited;
    for (int group = 0; group < GROUPS; group++) add_before[group] = line.gfp_good[group];
    waited = 0.0;
    do begin
      wait_us(50.0);
      waited += 50.0;
      recovered = 1'b1;
      for (int group = 0; group < GROUPS; group++)
        if (line.monitor_on[group] && line.gfp_good[group] < add_before[group] + 2) recovered = 1'b0;
    end while (!recovered && waited < limit_us);
    if (!recovered) fail($sformatf("add side idle %0.0f us after the %s", limit_us, reset_name));
    else $display("FIGURE %s_add_recovery_us %0.0f", reset_name, waited);
  endtask

  task automatic sweep_spi_crossing();
    for (int offset = 0; offset < 16; offset++) begin
      fork
        spi.write(REG_GROUP_CONFIG + 16'h0008, 16'h0001);
        begin
          repeat (40) @(posedge spi_clk);
          repeat (offset) @(posedge core_clk);
          pulse_reset(RESET_MIN_NS);
          spi.expect_read(REG_GROUP_CONFIG + 16'h0008, 16'h0001, 16'h0000);
        end
      join
      spi.write(REG_GROUP_CONFIG + 16'h0008, 16'h0001);
      spi.expect_read(REG_GROUP_CONFIG + 16'h0008, 16'h0001, 16'h0001);
    end
  endtask

  task automatic sweep_transmit_crossing();
    for (int offset = 0; offset < 12; offset++) begin
      provision_fixed_groups();
      wait (tx_enb_n == 1'b0);
      @(posedge line_clk);
      repeat (offset) @(posedge core_clk);
      pulse_reset(RESET_MIN_NS);
      spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
    end
  endtask

  task automatic run_resets();
    // From the random start, with the switch polling from the first cycle
    plan_fixed_groups(200);
    pulse_reset(RESET_MIN_NS);
    spi.expect_read(REG_CHIP_ID, 16'hFFFF, CHIP_ID);
    provision_fixed_groups();
    wait_for_tables();
    start_traffic();
    wait_for_frames(2, 8000.0);

    // LINE alone: the CORE keeps its state, so the add side resumes at once
    set_lenient(1'b1);
    spi.write(REG_SOFT_RESET, 16'h0002);
    spi.expect_read(REG_GROUP_CONFIG, 16'h0001, 16'h0001);
    relock_add();
    expect_add_recovery("line_reset", 1500.0);

    // CORE alone: configuration returns to its reset value
    spi.write(REG_SOFT_RESET, 16'h0001);
    spi.expect_read(REG_GROUP_CONFIG, 16'h0001, 16'h0000);
    relock_add();

    // SPI alone: a frame cut short leaves no trace
    spi_cs_n_glitch();

    // All together at the minimum length, in each cycle of a crossing
    sweep_spi_crossing();
    sweep_transmit_crossing();
    relock_add();

    // Traffic must come back intact after the last reset
    provision_fixed_groups();
    set_lenient(1'b1);
    for (int group = 0; group < GROUPS; group++) switch_rx.lossy_first[group] = 1'b1;
    wait_for_tables();
    wait_us(1200.0);
    line.labels_settled = 1'b1;
    for (int group = 0; group < GROUPS; group++) line.lenient[group] = 1'b0;
    wait_for_frames(2, 10000.0);
    report_traffic();
  endtask

  // Known values of the GFP and K4 checks, so that the bench's own coders
  // are held to the same bit order as the reference model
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
  // Run selection and watchdog
  // --------------------------------------------------------------------------
  string test_name;
  real   limit_ms;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    test_mode = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "spi";
    limit_ms = 60.0;
    check_coders();
    check_model_vectors();
    #1.0;
    case (test_name)
      "spi":      run_spi();
      "bist":     run_bist();
      "workload": run_workload();
      "errors":   run_errors();
      "lcas":     run_lcas();
      "resets":   run_resets();
      default:    fail($sformatf("no run named %s", test_name));
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2.0;
    #(limit_ms * 1.0e6);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
