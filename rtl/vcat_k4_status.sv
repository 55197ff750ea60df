// ============================================================================
// vcat_k4_status.sv : member alarms, error monitor and K4 registers
// ============================================================================
module vcat_k4_status
  import vcat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Member state updates from the drop slot
  input  logic                   update_valid,
  input  logic [MEMBER_W-1:0]    update_member,
  input  logic                   update_lov,
  input  logic                   update_lom,
  input  logic                   update_slm_write,
  input  logic                   update_slm,
  input  logic                   update_crc_write,
  input  logic                   update_crc_fail,
  input  logic                   update_bip_error,
  input  logic                   update_crc_error,

  output logic [NUM_MEMBERS-1:0] member_signal_fail,

  // Context access toward the drop slot
  output logic                   ctx_req,
  output logic                   ctx_write,
  output logic [7:0]             ctx_addr,
  output logic [15:0]            ctx_wdata,
  input  logic                   ctx_ack,
  input  logic [15:0]            ctx_rdata,

  // Register bus
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic                   reg_ack_k4,
  output logic [15:0]            reg_rdata_k4
);

  localparam logic [3:0] REG_STATUS          = 4'd0;
  localparam logic [3:0] REG_ALARMS          = 4'd1;
  localparam logic [1:0] REG_MONITOR_MEMBER  = 2'd0;
  localparam logic [1:0] REG_MONITOR_BIP     = 2'd1;
  localparam logic [1:0] REG_MONITOR_CRC     = 2'd2;

  logic [NUM_MEMBERS-1:0] lov;
  logic [NUM_MEMBERS-1:0] lom;
  logic [NUM_MEMBERS-1:0] slm;
  logic [NUM_MEMBERS-1:0] crc_fail;
  logic [NUM_MEMBERS-1:0] bip_seen;
  logic [NUM_MEMBERS-1:0] crc_seen;
  logic [5:0]             alarms [NUM_MEMBERS];
  logic [5:0]             alarm_table [64];
  logic [4:0]             state_table [64];

  logic [5:0]             monitor_member;
  logic [15:0]            monitor_bip;
  logic [15:0]            monitor_crc;
  logic                   monitor_hit;

  logic                   member_access;
  logic                   global_access;
  logic                   access_req;
  logic                   access_member_range;
  logic                   access_write;
  logic [5:0]             access_member;
  logic [3:0]             access_field;
  logic [5:0]             access_wdata;
  logic                   monitor_select;
  logic                   clear_alarms;
  logic                   clear_bip;
  logic                   clear_crc;
  logic [15:0]            access_rdata;

  // ---------------------------------------------------------------------------
  // Current alarms
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lov      <= '1;
      lom      <= '1;
      slm      <= '0;
      crc_fail <= '0;
    end else if (update_valid && update_member != 6'd63) begin
      lov[update_member] <= update_lov;
      lom[update_member] <= update_lom;
      if (update_slm_write) begin
        slm[update_member] <= update_slm;
      end
      if (update_crc_write) begin
        crc_fail[update_member] <= update_crc_fail;
      end
    end
  end

  assign member_signal_fail = lov | lom | slm | crc_fail;

  always_comb begin
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      bip_seen[m] = update_valid && update_bip_error && update_member == 6'(m);
      crc_seen[m] = update_valid && update_crc_error && update_member == 6'(m);
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky alarms, write 1 to clear
  // ---------------------------------------------------------------------------
  assign clear_alarms = access_req && access_write && access_member_range && access_field == REG_ALARMS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        alarms[m] <= '0;
      end
    end else begin
      for (int m = 0; m < NUM_MEMBERS; m++) begin
        if (clear_alarms && access_member == 6'(m)) begin
          alarms[m] <= (alarms[m] & ~access_wdata[5:0])
                     | {crc_seen[m], bip_seen[m], crc_fail[m], slm[m], lom[m], lov[m]};
        end else begin
          alarms[m] <= alarms[m]
                     | {crc_seen[m], bip_seen[m], crc_fail[m], slm[m], lom[m], lov[m]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error monitor of one member, saturating at 0xFFFF
  // ---------------------------------------------------------------------------
  assign monitor_hit = update_valid && (update_member == monitor_member);
  assign monitor_select = !access_member_range && access_member[1:0] == 2'b00 && access_field[3:2] == 2'b00;
  assign clear_bip      = access_req && access_write && monitor_select && access_field[1:0] == REG_MONITOR_BIP;
  assign clear_crc      = access_req && access_write && monitor_select && access_field[1:0] == REG_MONITOR_CRC;

  // A clear in the cycle of a count leaves the counter at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_member <= '0;
      monitor_bip    <= '0;
      monitor_crc    <= '0;
    end else begin
      if (access_req && access_write && monitor_select && access_field[1:0] == REG_MONITOR_MEMBER) begin
        monitor_member <= access_wdata[5:0];
      end
      if (clear_bip) begin
        monitor_bip <= '0;
      end else if (monitor_hit && update_bip_error && monitor_bip != 16'hFFFF) begin
        monitor_bip <= monitor_bip + 16'd1;
      end
      if (clear_crc) begin
        monitor_crc <= '0;
      end else if (monitor_hit && update_crc_error && monitor_crc != 16'hFFFF) begin
        monitor_crc <= monitor_crc + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers 0x00C0-0x00FF and 0x0800-0x0BFF
  // ---------------------------------------------------------------------------
  assign member_access = reg_req && (reg_addr[15:10] == 6'b0000_10);
  assign global_access = reg_req && (reg_addr[15:6] == 10'b0000_0000_11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_req          <= 1'b0;
      access_member_range <= 1'b0;
      access_write        <= 1'b0;
      access_member       <= '0;
      access_field        <= '0;
      access_wdata        <= '0;
    end else begin
      access_req <= member_access || global_access;
      if (reg_req) begin
        access_member_range <= member_access;
        access_write        <= reg_write;
        access_member       <= reg_addr[9:4];
        access_field        <= reg_addr[3:0];
        access_wdata        <= reg_wdata[5:0];
      end
    end
  end

  // Entry 63 of each table carries no member and reads as zero
  always_comb begin
    for (int m = 0; m < 64; m++) begin
      alarm_table[m] = '0;
      state_table[m] = '0;
    end
    for (int m = 0; m < NUM_MEMBERS; m++) begin
      alarm_table[m] = alarms[m];
      state_table[m] = {member_signal_fail[m], crc_fail[m], slm[m], lom[m], lov[m]};
    end
  end

  always_comb begin
    access_rdata = '0;
    if (access_member_range) begin
      if (access_field == REG_STATUS) begin
        access_rdata = {11'b0, state_table[access_member]};
      end
      if (access_field == REG_ALARMS) begin
        access_rdata = {10'b0, alarm_table[access_member]};
      end
    end else if (monitor_select) begin
      case (access_field[1:0])
        REG_MONITOR_MEMBER: access_rdata = {10'b0, monitor_member};
        REG_MONITOR_BIP:    access_rdata = monitor_bip;
        REG_MONITOR_CRC:    access_rdata = monitor_crc;
        default:            access_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack_k4   <= 1'b0;
      reg_rdata_k4 <= '0;
    end else begin
      reg_ack_k4   <= access_req || ctx_ack;
      reg_rdata_k4 <= '0;
      if (access_req && !access_write) begin
        reg_rdata_k4 <= access_rdata;
      end
      if (ctx_ack) begin
        reg_rdata_k4 <= ctx_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context SRAM 0x1000-0x10FF
  // ---------------------------------------------------------------------------
  assign ctx_req   = reg_req && (reg_addr[15:8] == 8'h10);
  assign ctx_write = reg_write;
  assign ctx_addr  = reg_addr[7:0];
  assign ctx_wdata = reg_wdata;

endmodule
