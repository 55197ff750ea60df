// ============================================================================
// vcat_lcas.sv : LCAS controller, member access port and registers
// ============================================================================
module vcat_lcas
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // received K4 packets and member alarms
  input  logic                              pkt_valid,
  input  logic [MEMBER_W-1:0]               pkt_member,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MFI_W-1:0]                  pkt_mfi,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SQ_W-1:0]                   pkt_sq,
  input  logic [3:0]                        pkt_ctrl,
  input  logic                              pkt_rs_ack,
  input  logic [7:0]                        pkt_mst,
  input  logic [NUM_MEMBERS-1:0]            member_signal_fail,
  input  logic [NUM_MEMBERS-1:0]            member_delay_fail,

  // packet boundaries
  input  logic                              add_packet_start,
  input  logic                              rd_boundary,
  input  logic [GROUP_W-1:0]                rd_boundary_group,
  input  logic [MFI_W-1:0]                  rd_boundary_mfi,

  // add-side overhead to the K4 unit
  output logic [NUM_MEMBERS-1:0]            tx_provisioned,
  output logic [NUM_MEMBERS*4-1:0]          tx_ctrl,
  output logic [NUM_MEMBERS*SQ_W-1:0]       tx_sq,
  output logic [NUM_MEMBERS*GROUP_W-1:0]    tx_group,
  output logic [NUM_GROUPS-1:0]             tx_gid,
  output logic [NUM_GROUPS-1:0]             tx_rs_ack,
  output logic [NUM_GROUPS*64-1:0]          tx_mst,
  output logic [NUM_MEMBERS-1:0]            member_rdi,

  // source tables to the GFP source
  output logic [NUM_MEMBERS-1:0]            src_active,
  output logic [NUM_MEMBERS*GROUP_W-1:0]    src_group,
  output logic [NUM_MEMBERS*SQ_W-1:0]       src_sq,
  output logic [NUM_GROUPS*SQ_VALUES-1:0]   src_sq_map,
  output logic [NUM_GROUPS*COUNT_W-1:0]     src_count,

  // sink tables to the deskew reader and the K4 unit
  output logic [NUM_MEMBERS-1:0]            sink_active,
  output logic [NUM_MEMBERS*GROUP_W-1:0]    sink_group,
  output logic [NUM_MEMBERS*SQ_W-1:0]       sink_sq,
  output logic [NUM_GROUPS*SQ_VALUES-1:0]   sink_sq_map,
  output logic [NUM_GROUPS*COUNT_W-1:0]     sink_count,
  output logic [NUM_MEMBERS-1:0]            sink_wait,
  output logic [NUM_MEMBERS-1:0]            sink_enable,
  output logic [NUM_GROUPS-1:0]             group_enable,

  // register bus
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [15:0]                       reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              reg_ack_lcas,
  output logic [15:0]                       reg_rdata_lcas
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [15:0] MEMBER_BASE    = 16'h0400;
  localparam logic [15:0] GROUP_BASE     = 16'h0780;

  localparam logic [2:0]  MEMBER_CONFIG  = 3'd0;
  localparam logic [2:0]  MEMBER_STATUS  = 3'd1;
  localparam logic [2:0]  MEMBER_COMMAND = 3'd2;
  localparam logic [2:0]  MEMBER_SINK_SQ = 3'd3;
  localparam logic [2:0]  GROUP_CONFIG   = 3'd0;
  localparam logic [2:0]  GROUP_STATUS   = 3'd1;
  localparam logic [2:0]  GROUP_COUNTS   = 3'd2;

  localparam logic [1:0]  KIND_SCAN      = 2'd0;
  localparam logic [1:0]  KIND_PACKET    = 2'd1;
  localparam logic [1:0]  KIND_REGISTER  = 2'd2;
  localparam logic [1:0]  KIND_COMMAND   = 2'd3;

  localparam logic [2:0]  CODE_UNPROV    = 3'd0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [NUM_MEMBERS*GROUP_W-1:0] member_group;
  logic [NUM_MEMBERS-1:0]         member_source_enable;
  logic [NUM_MEMBERS-1:0]         member_sink_enable;
  logic [NUM_MEMBERS*SQ_W-1:0]    member_sq;
  logic [NUM_GROUPS-1:0]          group_lcas;
  logic [NUM_GROUPS-1:0]          group_gid;
  logic [NUM_GROUPS-1:0]          group_rejected;

  // A member keeps its group while it is enabled or still in a table, so the
  // three group tables are the configuration itself.
  assign tx_group    = member_group;
  assign src_group   = member_group;
  assign sink_group  = member_group;
  assign sink_enable = member_sink_enable;
  assign member_rdi  = member_sink_enable & member_signal_fail;

  // --------------------------------------------------------------------------
  // Register requests
  // --------------------------------------------------------------------------

  logic                   request_member;
  logic                   request_group;
  logic                   register_pending;
  logic                   register_write;
  logic [MEMBER_W-1:0]    register_member;
  logic [2:0]             register_offset;
  logic [10:0]            register_data;

  always_comb begin
    request_member = reg_addr >= MEMBER_BASE
                     && reg_addr < MEMBER_BASE + 16'(8 * NUM_MEMBERS);
    request_group  = reg_addr >= GROUP_BASE
                     && reg_addr < GROUP_BASE + 16'(8 * NUM_GROUPS);
  end

  // --------------------------------------------------------------------------
  // Member access port
  // --------------------------------------------------------------------------

  // One member is read per cycle, for a received packet, a register access, a
  // held command or the member scan, and written back in the next cycle.
  logic                   packet_pending;
  logic [MEMBER_W-1:0]    packet_member;
  logic [2:0]             packet_mfi;
  logic [SQ_W-1:0]        packet_sq;
  logic [3:0]             packet_ctrl;
  logic                   packet_rs_ack;
  logic [7:0]             packet_mst;

  logic                   command_held;
  logic [MEMBER_W-1:0]    command_member;
  logic                   command_remove;

  logic [MEMBER_W-1:0]    scan_index;
  logic                   pass_active;

  logic                   access_strobe;
  logic [1:0]             access_kind;
  logic [MEMBER_W-1:0]    access_member;
  logic [NUM_MEMBERS-1:0] access_select;

  logic                   visit_valid;
  logic [1:0]             visit_kind;
  logic [MEMBER_W-1:0]    visit_member;
  logic [NUM_MEMBERS-1:0] visit_select;
  logic                   visit_pass;
  logic                   visit_last;
  logic                   visit_after;
  logic [GROUP_W-1:0]     visit_group;
  logic                   visit_source_enable;
  logic                   visit_sink_enable;
  logic                   visit_signal_fail;
  logic                   visit_delay_fail;

  always_comb begin
    access_kind   = KIND_SCAN;
    access_member = scan_index;
    if (packet_pending) begin
      access_kind   = KIND_PACKET;
      access_member = packet_member;
    end else if (register_pending) begin
      access_kind   = KIND_REGISTER;
      access_member = register_member;
    end else if (command_held && !pass_active && !add_packet_start) begin
      access_kind   = KIND_COMMAND;
      access_member = command_member;
    end
    // A member written back in this cycle is read again one cycle later.
    access_strobe = !(visit_valid && visit_member == access_member);
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      access_select[m] = access_strobe && access_member == MEMBER_W'(m);
    end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      visit_select[m] = visit_valid && visit_member == MEMBER_W'(m);
    end
  end

  logic                   access_last;

  assign access_last = access_strobe && access_kind == KIND_SCAN
                       && int'(scan_index) == NUM_MEMBERS - 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_pending <= 1'b0;
      packet_member  <= '0;
      scan_index     <= '0;
      pass_active    <= 1'b0;
      visit_valid    <= 1'b0;
      visit_kind     <= KIND_SCAN;
      visit_member   <= '0;
      visit_pass     <= 1'b0;
      visit_last     <= 1'b0;
      visit_after    <= 1'b0;
    end else begin
      if (pkt_valid && int'(pkt_member) < NUM_MEMBERS) begin
        packet_pending <= 1'b1;
        packet_member  <= pkt_member;
      end else if (access_strobe && access_kind == KIND_PACKET) begin
        packet_pending <= 1'b0;
      end

      // scan and packet-start pass
      if (add_packet_start) begin
        scan_index  <= '0;
        pass_active <= 1'b1;
      end else if (access_strobe && access_kind == KIND_SCAN) begin
        scan_index <= access_last ? '0 : scan_index + MEMBER_W'(1);
        if (access_last) begin
          pass_active <= 1'b0;
        end
      end

      visit_valid  <= access_strobe;
      visit_kind   <= access_kind;
      visit_member <= access_member;
      visit_pass   <= pass_active && access_strobe && access_kind == KIND_SCAN
                      && !add_packet_start;
      visit_last   <= pass_active && access_last && !add_packet_start;
      visit_after  <= pass_active || add_packet_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      packet_mfi    <= pkt_mfi[2:0];
      packet_sq     <= pkt_sq;
      packet_ctrl   <= pkt_ctrl;
      packet_rs_ack <= pkt_rs_ack;
      packet_mst    <= pkt_mst;
    end
  end

  // configuration of the member read
  always_ff @(posedge clk) begin
    visit_group         <= '0;
    visit_source_enable <= 1'b0;
    visit_sink_enable   <= 1'b0;
    visit_signal_fail   <= 1'b0;
    visit_delay_fail    <= 1'b0;
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      if (access_select[m]) begin
        visit_group         <= member_group[m*GROUP_W +: GROUP_W];
        visit_source_enable <= member_source_enable[m];
        visit_sink_enable   <= member_sink_enable[m];
        visit_signal_fail   <= member_signal_fail[m];
        visit_delay_fail    <= member_delay_fail[m];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Source and sink
  // --------------------------------------------------------------------------

  logic                   visit_register;
  logic                   visit_command;
  logic                   command_valid;
  logic                   command_write_remove;
  logic                   command_accept;
  logic                   sq_write;

  logic [2:0]             source_code;
  logic [SQ_W-1:0]        source_sq;
  logic                   source_payload;
  logic                   source_mst_ok;
  logic                   source_busy;
  logic                   source_pending_add;
  logic                   source_pending_remove;
  logic [2:0]             sink_code;
  logic [SQ_W-1:0]        sink_applied_sq;
  logic                   sink_reads;
  logic                   sink_waits;

  logic [NUM_GROUPS-1:0]  group_awaiting;
  logic [NUM_GROUPS-1:0]  group_last_ack;
  logic [NUM_GROUPS-1:0]  group_pending;
  logic [NUM_GROUPS-1:0]  group_unexpected_ack;
  logic [NUM_GROUPS-1:0]  group_ack_timeout;
  logic [NUM_GROUPS-1:0]  group_unexpected_ctrl;
  logic [NUM_GROUPS-1:0]  clear_unexpected_ack;
  logic [NUM_GROUPS-1:0]  clear_ack_timeout;
  logic [NUM_GROUPS-1:0]  clear_unexpected_ctrl;

  logic [MEMBER_W-1:0]    command_target;

  always_comb begin
    visit_register       = visit_valid && visit_kind == KIND_REGISTER;
    visit_command        = visit_valid && visit_kind == KIND_COMMAND;
    // Commands written while the packet-start pass runs are held until it ends.
    command_valid        = visit_command
                           || (visit_register && register_write
                               && register_offset == MEMBER_COMMAND
                               && (register_data[0] ^ register_data[1]) && !visit_after);
    command_write_remove = visit_command ? command_remove : register_data[1];
    command_target       = visit_member;
  end

  vcat_lcas_source u_source (
    .clk                  (clk),
    .rst_n                (rst_n),
    .access_select        (access_select),
    .visit_select         (visit_select),
    .visit_valid          (visit_valid),
    .visit_kind           (visit_kind),
    .visit_member         (command_target),
    .visit_pass           (visit_pass),
    .visit_group          (visit_group),
    .visit_source_enable  (visit_source_enable),
    .visit_sink_enable    (visit_sink_enable),
    .visit_signal_fail    (visit_signal_fail),
    .packet_octet         (packet_mfi[2:0]),
    .packet_rs_ack        (packet_rs_ack),
    .packet_mst           (packet_mst),
    .group_enable         (group_enable),
    .group_lcas           (group_lcas),
    .group_gid            (group_gid),
    .add_packet_start     (add_packet_start),
    .command_valid        (command_valid),
    .command_remove       (command_write_remove),
    .command_accept       (command_accept),
    .sq_write             (sq_write),
    .sq_value             (register_data[8:3]),
    .tx_provisioned       (tx_provisioned),
    .tx_ctrl              (tx_ctrl),
    .tx_sq                (tx_sq),
    .tx_gid               (tx_gid),
    .member_sq            (member_sq),
    .src_active           (src_active),
    .src_sq               (src_sq),
    .src_sq_map           (src_sq_map),
    .src_count            (src_count),
    .visit_code           (source_code),
    .visit_sq             (source_sq),
    .visit_payload        (source_payload),
    .visit_mst_ok         (source_mst_ok),
    .visit_busy           (source_busy),
    .visit_pending_add    (source_pending_add),
    .visit_pending_remove (source_pending_remove),
    .group_awaiting       (group_awaiting),
    .group_last_ack       (group_last_ack),
    .group_pending        (group_pending),
    .group_unexpected_ack (group_unexpected_ack),
    .group_ack_timeout    (group_ack_timeout),
    .clear_unexpected_ack (clear_unexpected_ack),
    .clear_ack_timeout    (clear_ack_timeout)
  );

  vcat_lcas_sink u_sink (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .access_select         (access_select),
    .visit_select          (visit_select),
    .visit_valid           (visit_valid),
    .visit_kind            (visit_kind),
    .visit_pass            (visit_pass),
    .visit_last            (visit_last),
    .visit_group           (visit_group),
    .visit_sink_enable     (visit_sink_enable),
    .visit_signal_fail     (visit_signal_fail),
    .visit_delay_fail      (visit_delay_fail),
    .packet_mfi            (packet_mfi[1:0]),
    .packet_sq             (packet_sq),
    .packet_ctrl           (packet_ctrl),
    .member_group          (member_group),
    .member_sink_enable    (member_sink_enable),
    .member_sq             (member_sq),
    .member_signal_fail    (member_signal_fail),
    .member_delay_fail     (member_delay_fail),
    .group_enable          (group_enable),
    .group_lcas            (group_lcas),
    .add_packet_start      (add_packet_start),
    .rd_boundary           (rd_boundary),
    .rd_boundary_group     (rd_boundary_group),
    .rd_boundary_mfi       (rd_boundary_mfi),
    .sink_active           (sink_active),
    .sink_sq               (sink_sq),
    .sink_sq_map           (sink_sq_map),
    .sink_count            (sink_count),
    .sink_wait             (sink_wait),
    .tx_rs_ack             (tx_rs_ack),
    .tx_mst                (tx_mst),
    .visit_code            (sink_code),
    .visit_sq              (sink_applied_sq),
    .visit_reads           (sink_reads),
    .visit_waits           (sink_waits),
    .group_unexpected_ctrl (group_unexpected_ctrl),
    .clear_unexpected_ctrl (clear_unexpected_ctrl)
  );

  // --------------------------------------------------------------------------
  // Member register access
  // --------------------------------------------------------------------------

  logic                   config_write;
  logic                   config_busy;
  logic                   config_invalid;
  logic                   config_quiet;
  logic                   config_moves;
  logic                   config_rejected;
  logic                   command_rejected;
  logic                   command_overflow;
  logic [15:0]            member_read_data;

  always_comb begin
    config_write     = visit_register && register_write && register_offset == MEMBER_CONFIG;
    // Enables change only while the LCAS source of the member is idle.
    config_busy      = source_busy;
    // A group field of NUM_GROUPS or more names no group.
    config_invalid   = {1'b0, register_data[PORT_W-1:0]} >= (PORT_W+1)'(NUM_GROUPS);
    // Group and SQ change only for a member that is out of every table.
    config_quiet     = !visit_source_enable && !visit_sink_enable
                       && source_code == CODE_UNPROV && !source_payload
                       && !sink_reads && !sink_waits;
    config_moves     = register_data[PORT_W-1:0] != PORT_W'(visit_group)
                       || register_data[8:3] != source_sq;
    config_rejected  = config_write
                       && (config_busy || config_invalid || (config_moves && !config_quiet));
    sq_write         = config_write && !config_busy && !config_invalid && config_moves
                       && config_quiet;
    command_rejected = command_valid && !command_accept;
    command_overflow = visit_register && register_write && register_offset == MEMBER_COMMAND
                       && (register_data[0] ^ register_data[1]) && visit_after && command_held;
  end

  always_comb begin
    member_read_data = '0;
    case (register_offset)
      MEMBER_CONFIG: begin
        member_read_data[2:0] = PORT_W'(visit_group);
        member_read_data[8:3] = source_sq;
        member_read_data[9]   = visit_source_enable;
        member_read_data[10]  = visit_sink_enable;
      end
      MEMBER_STATUS: begin
        member_read_data[2:0] = source_code;
        member_read_data[3]   = source_mst_ok;
        member_read_data[4]   = source_payload;
        member_read_data[7:5] = sink_code;
        member_read_data[8]   = sink_reads;
        member_read_data[9]   = sink_waits;
        member_read_data[10]  = visit_signal_fail;
        member_read_data[11]  = visit_delay_fail;
      end
      MEMBER_COMMAND: begin
        member_read_data[0] = source_pending_add;
        member_read_data[1] = source_pending_remove;
      end
      MEMBER_SINK_SQ: begin
        member_read_data[5:0] = sink_applied_sq;
      end
      default: member_read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_group         <= '0;
      member_source_enable <= '0;
      member_sink_enable   <= '0;
    end else if (config_write && !config_busy && !config_invalid) begin
      member_source_enable[visit_member] <= register_data[9];
      member_sink_enable[visit_member]   <= register_data[10];
      if (config_quiet) begin
        for (int m = 0; m < NUM_MEMBERS; m++) begin
          if (visit_select[m]) begin
            member_group[m*GROUP_W +: GROUP_W] <= register_data[GROUP_W-1:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_held   <= 1'b0;
      command_member <= '0;
      command_remove <= 1'b0;
    end else begin
      if (visit_command) begin
        command_held <= 1'b0;
      end
      if (visit_register && register_write && register_offset == MEMBER_COMMAND
          && (register_data[0] ^ register_data[1]) && visit_after && !command_held) begin
        command_held   <= 1'b1;
        command_member <= visit_member;
        command_remove <= register_data[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------

  logic [GROUP_W-1:0]     address_group;
  logic [2:0]             address_offset;
  logic [15:0]            group_read_data;

  always_comb begin
    address_group  = reg_addr[3 +: GROUP_W];
    address_offset = reg_addr[2:0];
    group_read_data = '0;
    case (address_offset)
      GROUP_CONFIG: begin
        group_read_data[0] = group_enable[address_group];
        group_read_data[1] = group_lcas[address_group];
        group_read_data[2] = group_gid[address_group];
      end
      GROUP_STATUS: begin
        group_read_data[0] = group_awaiting[address_group];
        group_read_data[1] = group_last_ack[address_group];
        group_read_data[2] = tx_rs_ack[address_group];
        group_read_data[3] = group_unexpected_ack[address_group];
        group_read_data[4] = group_ack_timeout[address_group];
        group_read_data[5] = group_rejected[address_group];
        group_read_data[6] = group_pending[address_group];
        group_read_data[7] = group_unexpected_ctrl[address_group];
      end
      GROUP_COUNTS: begin
        group_read_data[6:0]  = src_count[address_group*COUNT_W +: COUNT_W];
        group_read_data[14:8] = sink_count[address_group*COUNT_W +: COUNT_W];
      end
      default: group_read_data = '0;
    endcase
  end

  logic group_status_write;

  assign group_status_write = reg_req && reg_write && request_group
                              && address_offset == GROUP_STATUS;

  always_comb begin
    clear_unexpected_ack  = '0;
    clear_ack_timeout     = '0;
    clear_unexpected_ctrl = '0;
    if (group_status_write) begin
      clear_unexpected_ack[address_group]  = reg_wdata[3];
      clear_ack_timeout[address_group]     = reg_wdata[4];
      clear_unexpected_ctrl[address_group] = reg_wdata[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      register_write   <= 1'b0;
      register_member  <= '0;
      register_offset  <= '0;
      register_data    <= '0;
      group_enable     <= '0;
      group_lcas       <= '0;
      group_gid        <= '0;
      group_rejected   <= '0;
      reg_ack_lcas     <= 1'b0;
      reg_rdata_lcas   <= '0;
    end else begin
      reg_ack_lcas   <= 1'b0;
      reg_rdata_lcas <= '0;

      // member registers go through the access port
      if (reg_req && request_member) begin
        register_pending <= 1'b1;
        register_write   <= reg_write;
        register_member  <= reg_addr[8:3];
        register_offset  <= reg_addr[2:0];
        register_data    <= reg_wdata[10:0];
      end else if (access_strobe && access_kind == KIND_REGISTER) begin
        register_pending <= 1'b0;
      end
      if (visit_register) begin
        reg_ack_lcas   <= 1'b1;
        reg_rdata_lcas <= register_write ? '0 : member_read_data;
      end

      // group registers answer directly
      if (reg_req && request_group) begin
        reg_ack_lcas   <= 1'b1;
        reg_rdata_lcas <= reg_write ? '0 : group_read_data;
        if (reg_write && address_offset == GROUP_CONFIG) begin
          group_enable[address_group] <= reg_wdata[0];
          group_lcas[address_group]   <= reg_wdata[1];
          group_gid[address_group]    <= reg_wdata[2];
        end
        if (group_status_write && reg_wdata[5]) begin
          group_rejected[address_group] <= 1'b0;
        end
      end

      if (config_rejected || command_rejected || command_overflow) begin
        group_rejected[visit_group] <= 1'b1;
      end
    end
  end

endmodule
