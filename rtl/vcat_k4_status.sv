// ============================================================================
// vcat_k4_status.sv : error monitor and K4 register decode
// ============================================================================
module vcat_k4_status
  import vcat_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Error events from the drop slot
  input  logic                update_valid,
  input  logic [MEMBER_W-1:0] update_member,
  input  logic                update_bip_error,
  input  logic                update_crc_error,

  // Context and member register access toward the drop slot
  output logic                ctx_req,
  output logic                ctx_write,
  output logic                ctx_raw,
  output logic [MEMBER_W-1:0] ctx_member,
  output logic [3:0]          ctx_field,
  output logic [15:0]         ctx_wdata,
  input  logic                ctx_ack,
  input  logic [15:0]         ctx_rdata,

  // Register bus
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [15:0]         reg_wdata,
  output logic                reg_ack_k4,
  output logic [15:0]         reg_rdata_k4
);

  localparam logic [1:0] REG_MONITOR_MEMBER = 2'd0;
  localparam logic [1:0] REG_MONITOR_BIP    = 2'd1;
  localparam logic [1:0] REG_MONITOR_CRC    = 2'd2;

  logic        monitor_access;
  logic        monitor_select;
  logic        monitor_hit;
  logic [5:0]  monitor_member;
  logic [15:0] monitor_bip;
  logic [15:0] monitor_crc;
  logic        clear_bip;
  logic        clear_crc;
  logic        raw_access;
  logic        member_access;
  logic [15:0] monitor_rdata;

  // ---------------------------------------------------------------------------
  // Error monitor of one member, saturating at 0xFFFF
  // ---------------------------------------------------------------------------
  assign monitor_access = reg_req && (reg_addr[15:6] == 10'b0000_0000_11);
  assign monitor_select = monitor_access && reg_addr[5:2] == 4'b0000;
  assign monitor_hit    = update_valid && (update_member == monitor_member);
  assign clear_bip      = monitor_select && reg_write && reg_addr[1:0] == REG_MONITOR_BIP;
  assign clear_crc      = monitor_select && reg_write && reg_addr[1:0] == REG_MONITOR_CRC;

  // A clear in the cycle of a count leaves the counter at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_member <= '0;
      monitor_bip    <= '0;
      monitor_crc    <= '0;
    end else begin
      if (monitor_select && reg_write && reg_addr[1:0] == REG_MONITOR_MEMBER) begin
        monitor_member <= reg_wdata[5:0];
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

  always_comb begin
    monitor_rdata = '0;
    if (monitor_select && !reg_write) begin
      case (reg_addr[1:0])
        REG_MONITOR_MEMBER: monitor_rdata = {10'b0, monitor_member};
        REG_MONITOR_BIP:    monitor_rdata = monitor_bip;
        REG_MONITOR_CRC:    monitor_rdata = monitor_crc;
        default:            monitor_rdata = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Member registers 0x0800-0x0BFF and context 0x1000-0x10FF
  // ---------------------------------------------------------------------------
  // Both are served from the context word in slot cycle c5.
  assign raw_access    = reg_req && (reg_addr[15:8] == 8'h10);
  assign member_access = reg_req && (reg_addr[15:10] == 6'b0000_10);

  assign ctx_req    = raw_access || member_access;
  assign ctx_write  = reg_write;
  assign ctx_raw    = raw_access;
  assign ctx_member = raw_access ? reg_addr[7:2] : reg_addr[9:4];
  assign ctx_field  = raw_access ? {2'b00, reg_addr[1:0]} : reg_addr[3:0];
  assign ctx_wdata  = reg_wdata;

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack_k4   <= 1'b0;
      reg_rdata_k4 <= '0;
    end else begin
      reg_ack_k4   <= monitor_access || ctx_ack;
      reg_rdata_k4 <= monitor_rdata | ctx_rdata;
    end
  end

endmodule
