// ============================================================================
// vcat_lcas.sv : LCAS controller and its registers
// ============================================================================
module vcat_lcas
  import vcat_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // received K4 packets and member alarms
  input  logic                              pkt_valid,
  input  logic [MEMBER_W-1:0]               pkt_member,
  input  logic [MFI_W-1:0]                  pkt_mfi,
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
  output logic [NUM_GROUPS*COUNT_W-1:0]     src_count,

  // sink tables to the deskew reader
  output logic [NUM_MEMBERS-1:0]            sink_active,
  output logic [NUM_MEMBERS*GROUP_W-1:0]    sink_group,
  output logic [NUM_MEMBERS*SQ_W-1:0]       sink_sq,
  output logic [NUM_GROUPS*COUNT_W-1:0]     sink_count,
  output logic [NUM_MEMBERS-1:0]            sink_wait,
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
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] MEMBER_BASE   = 16'h0400;
  localparam logic [15:0] GROUP_BASE    = 16'h0780;

  localparam logic [2:0]  MEMBER_CONFIG  = 3'd0;
  localparam logic [2:0]  MEMBER_STATUS  = 3'd1;
  localparam logic [2:0]  MEMBER_COMMAND = 3'd2;
  localparam logic [2:0]  GROUP_CONFIG   = 3'd0;
  localparam logic [2:0]  GROUP_STATUS   = 3'd1;
  localparam logic [2:0]  GROUP_COUNTS   = 3'd2;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [NUM_MEMBERS*GROUP_W-1:0] member_group;
  logic [NUM_MEMBERS*SQ_W-1:0]    member_fixed_sq;
  logic [NUM_MEMBERS-1:0]         member_source_enable;
  logic [NUM_MEMBERS-1:0]         member_sink_enable;
  logic [NUM_GROUPS-1:0]          group_lcas;
  logic [NUM_GROUPS-1:0]          group_gid;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic                   is_member;
  logic                   is_group;
  logic [MEMBER_W-1:0]    address_member;
  logic [GROUP_W-1:0]     address_group;
  logic [2:0]             address_offset;
  logic                   member_busy;

  logic [NUM_MEMBERS*3-1:0]       source_state;
  logic [NUM_MEMBERS*3-1:0]       sink_class;
  logic [NUM_MEMBERS-1:0]         sink_member_ok;
  logic [NUM_MEMBERS-1:0]         sink_unexpected;
  logic [NUM_MEMBERS-1:0]         sink_unexpected_clear;
  logic [NUM_GROUPS-1:0]          group_awaiting;
  logic [NUM_GROUPS-1:0]          group_last_ack;
  logic [NUM_GROUPS-1:0]          group_pending;
  logic [NUM_GROUPS*MEMBER_W-1:0] group_pending_member;
  logic [NUM_GROUPS-1:0]          group_pending_remove;
  logic [NUM_GROUPS-1:0]          group_unexpected_ack;
  logic [NUM_GROUPS-1:0]          group_ack_timeout;
  logic [NUM_GROUPS-1:0]          group_sticky_clear;
  logic [NUM_GROUPS-1:0]          group_rejected;

  logic                   command_write;
  logic                   command_accept;

  always_comb begin
    address_member = reg_addr[8:3];
    address_group  = reg_addr[5:3];
    address_offset = reg_addr[2:0];
    is_member      = reg_addr >= MEMBER_BASE
                     && reg_addr < MEMBER_BASE + 16'(8 * NUM_MEMBERS);
    is_group       = reg_addr >= GROUP_BASE
                     && reg_addr < GROUP_BASE + 16'(8 * NUM_GROUPS);
    // group and enables of a member change only while its source is idle
    member_busy    = is_member
                     && source_state[address_member*3 +: 3] != 3'd0
                     && group_lcas[member_group[address_member*GROUP_W +: GROUP_W]]
                     && group_enable[member_group[address_member*GROUP_W +: GROUP_W]];
    command_write  = reg_req && reg_write && is_member
                     && address_offset == MEMBER_COMMAND && (reg_wdata[0] ^ reg_wdata[1]);
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_group         <= '0;
      member_fixed_sq      <= '0;
      member_source_enable <= '0;
      member_sink_enable   <= '0;
      group_enable         <= '0;
      group_lcas           <= '0;
      group_gid            <= '0;
      group_rejected       <= '0;
    end else begin
      if (reg_req && reg_write && is_member && address_offset == MEMBER_CONFIG) begin
        member_fixed_sq[address_member*SQ_W +: SQ_W] <= reg_wdata[8:3];
        if (!member_busy) begin
          member_group[address_member*GROUP_W +: GROUP_W] <= reg_wdata[2:0];
          member_source_enable[address_member]            <= reg_wdata[9];
          member_sink_enable[address_member]              <= reg_wdata[10];
        end else begin
          group_rejected[member_group[address_member*GROUP_W +: GROUP_W]] <= 1'b1;
        end
      end
      if (reg_req && reg_write && is_group && address_offset == GROUP_CONFIG) begin
        group_enable[address_group] <= reg_wdata[0];
        group_lcas[address_group]   <= reg_wdata[1];
        group_gid[address_group]    <= reg_wdata[2];
      end
      if (command_write && !command_accept) begin
        group_rejected[member_group[address_member*GROUP_W +: GROUP_W]] <= 1'b1;
      end
      if (reg_req && reg_write && is_group && address_offset == GROUP_STATUS
          && reg_wdata[5]) begin
        group_rejected[address_group] <= 1'b0;
      end
    end
  end

  always_comb begin
    sink_unexpected_clear = '0;
    group_sticky_clear    = '0;
    if (reg_req && reg_write && is_member && address_offset == MEMBER_STATUS) begin
      sink_unexpected_clear[address_member] = reg_wdata[9];
    end
    if (reg_req && reg_write && is_group && address_offset == GROUP_STATUS) begin
      group_sticky_clear[address_group] = reg_wdata[3] | reg_wdata[4];
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_member) begin
      case (address_offset)
        MEMBER_CONFIG: begin
          read_data[2:0]  = member_group[address_member*GROUP_W +: GROUP_W];
          read_data[8:3]  = member_fixed_sq[address_member*SQ_W +: SQ_W];
          read_data[9]    = member_source_enable[address_member];
          read_data[10]   = member_sink_enable[address_member];
        end
        MEMBER_STATUS: begin
          read_data[2:0]   = source_state[address_member*3 +: 3];
          read_data[5:3]   = sink_class[address_member*3 +: 3];
          read_data[6]     = sink_member_ok[address_member];
          read_data[7]     = member_signal_fail[address_member];
          read_data[8]     = member_delay_fail[address_member];
          read_data[9]     = sink_unexpected[address_member];
          read_data[15:10] = tx_sq[address_member*SQ_W +: SQ_W];
        end
        MEMBER_COMMAND: begin
          if (group_pending[member_group[address_member*GROUP_W +: GROUP_W]]
              && group_pending_member[member_group[address_member*GROUP_W +: GROUP_W]*MEMBER_W +: MEMBER_W]
                 == address_member) begin
            read_data[0] = !group_pending_remove[member_group[address_member*GROUP_W +: GROUP_W]];
            read_data[1] = group_pending_remove[member_group[address_member*GROUP_W +: GROUP_W]];
          end
        end
        default: read_data = '0;
      endcase
    end else if (is_group) begin
      case (address_offset)
        GROUP_CONFIG: begin
          read_data[0] = group_enable[address_group];
          read_data[1] = group_lcas[address_group];
          read_data[2] = group_gid[address_group];
        end
        GROUP_STATUS: begin
          read_data[0] = group_awaiting[address_group];
          read_data[1] = group_last_ack[address_group];
          read_data[2] = tx_rs_ack[address_group];
          read_data[3] = group_unexpected_ack[address_group];
          read_data[4] = group_ack_timeout[address_group];
          read_data[5] = group_rejected[address_group];
          read_data[6] = group_pending[address_group];
        end
        GROUP_COUNTS: begin
          read_data[6:0]  = src_count[address_group*COUNT_W +: COUNT_W];
          read_data[14:8] = sink_count[address_group*COUNT_W +: COUNT_W];
        end
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack_lcas   <= 1'b0;
      reg_rdata_lcas <= '0;
    end else begin
      reg_ack_lcas   <= reg_req && (is_member || is_group);
      reg_rdata_lcas <= (reg_req && !reg_write) ? read_data : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Source and sink
  // --------------------------------------------------------------------------

  vcat_lcas_source u_source (
    .clk                  (clk),
    .rst_n                (rst_n),
    .member_group         (member_group),
    .member_fixed_sq      (member_fixed_sq),
    .member_source_enable (member_source_enable),
    .member_sink_enable   (member_sink_enable),
    .group_enable         (group_enable),
    .group_lcas           (group_lcas),
    .group_gid            (group_gid),
    .command_write        (command_write),
    .command_member       (address_member),
    .command_remove       (reg_wdata[1]),
    .command_accept       (command_accept),
    .pkt_valid            (pkt_valid),
    .pkt_member           (pkt_member),
    .pkt_mst_octet        (pkt_mfi[2:0]),
    .pkt_rs_ack           (pkt_rs_ack),
    .pkt_mst              (pkt_mst),
    .member_signal_fail   (member_signal_fail),
    .add_packet_start     (add_packet_start),
    .tx_provisioned       (tx_provisioned),
    .tx_ctrl              (tx_ctrl),
    .tx_sq                (tx_sq),
    .tx_group             (tx_group),
    .tx_gid               (tx_gid),
    .src_active           (src_active),
    .src_group            (src_group),
    .src_sq               (src_sq),
    .src_count            (src_count),
    .source_state         (source_state),
    .group_awaiting       (group_awaiting),
    .group_last_ack       (group_last_ack),
    .group_pending        (group_pending),
    .group_pending_member (group_pending_member),
    .group_pending_remove (group_pending_remove),
    .group_unexpected_ack (group_unexpected_ack),
    .group_ack_timeout    (group_ack_timeout),
    .group_sticky_clear   (group_sticky_clear)
  );

  vcat_lcas_sink u_sink (
    .clk                 (clk),
    .rst_n               (rst_n),
    .member_group        (member_group),
    .member_fixed_sq     (member_fixed_sq),
    .member_sink_enable  (member_sink_enable),
    .group_enable        (group_enable),
    .group_lcas          (group_lcas),
    .pkt_valid           (pkt_valid),
    .pkt_member          (pkt_member),
    .pkt_mfi             (pkt_mfi),
    .pkt_sq              (pkt_sq),
    .pkt_ctrl            (pkt_ctrl),
    .member_signal_fail  (member_signal_fail),
    .member_delay_fail   (member_delay_fail),
    .rd_boundary         (rd_boundary),
    .rd_boundary_group   (rd_boundary_group),
    .rd_boundary_mfi     (rd_boundary_mfi),
    .sink_active         (sink_active),
    .sink_group          (sink_group),
    .sink_sq             (sink_sq),
    .sink_count          (sink_count),
    .sink_wait           (sink_wait),
    .tx_rs_ack           (tx_rs_ack),
    .tx_mst              (tx_mst),
    .member_rdi          (member_rdi),
    .sink_class          (sink_class),
    .sink_member_ok      (sink_member_ok),
    .sink_unexpected     (sink_unexpected),
    .sink_unexpected_clear (sink_unexpected_clear)
  );

endmodule
