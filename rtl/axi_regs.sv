module axi_regs #(
  parameter int LANES = 6
) (
  input  logic                aclk,
  input  logic                arst,
  input  logic                clk_rst,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  output logic [1:0]          axi_bresp,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  input  logic [11:0]         axi_araddr,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  input  logic                ev_arb_err,
  input  logic                ev_ble_hit,
  input  logic                ev_wifi_det,
  input  logic                ev_wifi_ltf,
  input  logic                ev_ble_rp_err,
  input  logic                ev_wifi_rp_err,
  output logic                irq,
  output logic [LANES-1:0]    cfg_lane_en,
  output logic [LANES*32-1:0] cfg_lane_freq,
  output logic [LANES*32-1:0] cfg_lane_aa,
  output logic [LANES*12-1:0] cfg_lane_thresh,
  output logic                cfg_wifi_en,
  output logic                cfg_ltf_alone,
  output logic [7:0]          cfg_t128,
  output logic [7:0]          cfg_t512,
  output logic [24:0]         cfg_rmin128,
  output logic [24:0]         cfg_rmin512,
  output logic [10:0]         cfg_stf_len,
  output logic [10:0]         cfg_ltf_len,
  output logic [8:0]          cfg_veto,
  output logic                cfg_prio,
  output logic                inj_arm,
  output logic [1:0]          inj_bit,
  output logic                err_clear
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LANE_EN = 12'h004;
  localparam logic [11:0] ADDRESS_WIFI_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_ARB_CTRL = 12'h00C;
  localparam logic [11:0] ADDRESS_EVENT = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_EN = 12'h014;
  localparam logic [11:0] ADDRESS_INJECT = 12'h018;
  localparam logic [11:0] ADDRESS_WIFI_THRESH = 12'h020;
  localparam logic [11:0] ADDRESS_WIFI_RMIN128 = 12'h024;
  localparam logic [11:0] ADDRESS_WIFI_RMIN512 = 12'h028;
  localparam logic [11:0] ADDRESS_WIFI_PLATEAU = 12'h02C;
  localparam logic [11:0] ADDRESS_WIFI_VETO = 12'h030;
  localparam logic [4:0]  LANE_BLOCK = 5'b00010;
  localparam logic [3:0]  LANE_FREQ = 4'h0;
  localparam logic [3:0]  LANE_AA = 4'h4;
  localparam logic [3:0]  LANE_THRESH = 4'h8;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // strobe merge
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  function automatic logic lane_listed(input logic [11:0] address);
    lane_listed = address[11:7] == LANE_BLOCK
               && 32'(address[6:4]) < LANES
               && (address[3:0] == LANE_FREQ || address[3:0] == LANE_AA || address[3:0] == LANE_THRESH);
  endfunction

  function automatic logic listed(input logic [11:0] address);
    case (address)
      ADDRESS_ID,
      ADDRESS_LANE_EN,
      ADDRESS_WIFI_CTRL,
      ADDRESS_ARB_CTRL,
      ADDRESS_EVENT,
      ADDRESS_IRQ_EN,
      ADDRESS_INJECT,
      ADDRESS_WIFI_THRESH,
      ADDRESS_WIFI_RMIN128,
      ADDRESS_WIFI_RMIN512,
      ADDRESS_WIFI_PLATEAU,
      ADDRESS_WIFI_VETO: listed = 1'b1;
      default: listed = lane_listed(address);
    endcase
  endfunction

  // port registers
  logic [11:0] write_address;
  logic        write_address_valid;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_valid;
  logic [11:0] read_address;
  logic        read_address_valid;

  always_ff @(posedge aclk) begin
    if (arst) begin
      write_address <= 12'd0;
      write_address_valid <= 1'b0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
      write_data_valid <= 1'b0;
      read_address <= 12'd0;
      read_address_valid <= 1'b0;
    end else begin
      write_address <= axi_awaddr;
      write_address_valid <= axi_awvalid;
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
      write_data_valid <= axi_wvalid;
      read_address <= axi_araddr;
      read_address_valid <= axi_arvalid;
    end
  end

  // handshakes
  // The ready flops rise a cycle after both valids are seen, which a master
  // holds until ready. bready and rready act on the response flops directly,
  // because a response must fall right after its handshake.
  logic accept_write;
  logic accept_read;
  logic write_error;
  logic clk_domain_register;
  logic write_effect;
  logic read_error;
  logic [31:0] read_value;

  logic bresp_error;
  logic rresp_error;

  assign accept_write = axi_awready;
  assign accept_read = axi_arready;

  // The block answers OKAY or SLVERR only, which differ in bit 1 alone, so a register
  // holds the error and bit 0 of both responses is a constant 0.
  assign axi_bresp = bresp_error ? SLVERR : OKAY;
  assign axi_rresp = rresp_error ? SLVERR : OKAY;

  always_ff @(posedge aclk) begin
    if (arst) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      bresp_error <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      rresp_error <= 1'b0;
      axi_rdata <= 32'd0;
    end else begin
      axi_awready <= write_address_valid && write_data_valid && !axi_awready && !axi_bvalid;
      axi_wready <= write_address_valid && write_data_valid && !axi_awready && !axi_bvalid;
      if (accept_write) begin
        axi_bvalid <= 1'b1;
        bresp_error <= write_error;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      axi_arready <= read_address_valid && !axi_arready && !axi_rvalid;
      if (accept_read) begin
        axi_rvalid <= 1'b1;
        rresp_error <= read_error;
        axi_rdata <= read_error ? 32'd0 : read_value;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // write decode
  assign clk_domain_register = write_address == ADDRESS_EVENT || write_address == ADDRESS_INJECT;
  assign write_error = !listed(write_address) || write_address == ADDRESS_ID || (clk_domain_register && clk_rst);
  assign write_effect = accept_write && !write_error;

  // registers
  logic [LANES-1:0] lane_enable;
  logic             wifi_enable;
  logic             ltf_alone;
  logic             priority_wifi;
  logic [5:0]       event_flags;
  logic [5:0]       irq_enable;
  logic [1:0]       inject_bit;
  logic             inject_arm;
  logic [15:0]      wifi_thresh;
  logic [24:0]      wifi_rmin128;
  logic [24:0]      wifi_rmin512;
  logic [10:0]      plateau_stf;
  logic [10:0]      plateau_ltf;
  logic [8:0]       wifi_veto;
  logic [5:0]       event_in;
  logic [5:0]       event_clear;

  always_ff @(posedge aclk) begin
    if (arst) begin
      lane_enable <= '0;
      wifi_enable <= 1'b0;
      ltf_alone <= 1'b0;
      priority_wifi <= 1'b0;
      irq_enable <= 6'd0;
      inject_bit <= 2'd0;
      inject_arm <= 1'b0;
      wifi_thresh <= 16'd0;
      wifi_rmin128 <= 25'd0;
      wifi_rmin512 <= 25'd0;
      plateau_stf <= 11'd0;
      plateau_ltf <= 11'd0;
      wifi_veto <= 9'd0;
    end else if (write_effect) begin
      case (write_address)
        ADDRESS_LANE_EN: lane_enable <= LANES'(merge(32'(lane_enable), write_data, write_strobe));
        ADDRESS_WIFI_CTRL: begin
          wifi_enable <= write_strobe[0] ? write_data[0] : wifi_enable;
          ltf_alone <= write_strobe[0] ? write_data[1] : ltf_alone;
        end
        ADDRESS_ARB_CTRL: priority_wifi <= write_strobe[0] ? write_data[0] : priority_wifi;
        ADDRESS_IRQ_EN: irq_enable <= write_strobe[0] ? write_data[5:0] : irq_enable;
        ADDRESS_INJECT: begin
          inject_bit <= write_strobe[0] ? write_data[1:0] : inject_bit;
          inject_arm <= write_strobe[1] ? write_data[8] : inject_arm;
        end
        ADDRESS_WIFI_THRESH: wifi_thresh <= 16'(merge(32'(wifi_thresh), write_data, write_strobe));
        ADDRESS_WIFI_RMIN128: wifi_rmin128 <= 25'(merge(32'(wifi_rmin128), write_data, write_strobe));
        ADDRESS_WIFI_RMIN512: wifi_rmin512 <= 25'(merge(32'(wifi_rmin512), write_data, write_strobe));
        ADDRESS_WIFI_PLATEAU: begin
          plateau_stf <= 11'(merge(32'(plateau_stf), write_data, write_strobe));
          plateau_ltf <= 11'(merge({5'd0, plateau_ltf, 16'd0}, write_data, write_strobe) >> 16);
        end
        ADDRESS_WIFI_VETO: wifi_veto <= 9'(merge(32'(wifi_veto), write_data, write_strobe));
        default: begin
        end
      endcase
    end
  end

  // lane registers
  logic [LANES-1:0][31:0] lane_freq;
  logic [LANES-1:0][31:0] lane_aa;
  logic [LANES-1:0][11:0] lane_thresh;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge aclk) begin
      if (arst) begin
        lane_freq[k] <= 32'd0;
        lane_aa[k] <= 32'd0;
        lane_thresh[k] <= 12'd0;
      end else if (write_effect && write_address[11:7] == LANE_BLOCK && write_address[6:4] == 3'(k)) begin
        if (write_address[3:0] == LANE_FREQ) begin
          lane_freq[k] <= merge(lane_freq[k], write_data, write_strobe);
        end
        if (write_address[3:0] == LANE_AA) begin
          lane_aa[k] <= merge(lane_aa[k], write_data, write_strobe);
        end
        if (write_address[3:0] == LANE_THRESH) begin
          lane_thresh[k] <= 12'(merge(32'(lane_thresh[k]), write_data, write_strobe));
        end
      end
    end

    assign cfg_lane_freq[k*32 +: 32] = lane_freq[k];
    assign cfg_lane_aa[k*32 +: 32] = lane_aa[k];
    assign cfg_lane_thresh[k*12 +: 12] = lane_thresh[k];
  end

  // sticky events
  assign event_in = {ev_wifi_rp_err, ev_ble_rp_err, ev_wifi_ltf, ev_wifi_det, ev_ble_hit, ev_arb_err};
  assign event_clear = (write_effect && write_address == ADDRESS_EVENT && write_strobe[0]) ? write_data[5:0] : 6'd0;

  always_ff @(posedge aclk) begin
    if (arst) begin
      event_flags <= 6'd0;
      irq <= 1'b0;
      err_clear <= 1'b0;
    end else begin
      event_flags <= (event_flags & ~event_clear) | event_in;
      irq <= |(event_flags & irq_enable);
      err_clear <= event_clear[0];
    end
  end

  // read decode
  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDRESS_ID: read_value = {16'h5044, 12'd0, 4'(LANES)};
      ADDRESS_LANE_EN: read_value[LANES-1:0] = lane_enable;
      ADDRESS_WIFI_CTRL: read_value[1:0] = {ltf_alone, wifi_enable};
      ADDRESS_ARB_CTRL: read_value[0] = priority_wifi;
      ADDRESS_EVENT: read_value[5:0] = event_flags;
      ADDRESS_IRQ_EN: read_value[5:0] = irq_enable;
      ADDRESS_INJECT: read_value = {23'd0, inject_arm, 6'd0, inject_bit};
      ADDRESS_WIFI_THRESH: read_value[15:0] = wifi_thresh;
      ADDRESS_WIFI_RMIN128: read_value[24:0] = wifi_rmin128;
      ADDRESS_WIFI_RMIN512: read_value[24:0] = wifi_rmin512;
      ADDRESS_WIFI_PLATEAU: read_value = {5'd0, plateau_ltf, 5'd0, plateau_stf};
      ADDRESS_WIFI_VETO: read_value[8:0] = wifi_veto;
      default: begin
        for (int k = 0; k < LANES; k++) begin
          if (read_address[11:7] == LANE_BLOCK && read_address[6:4] == 3'(k)) begin
            case (read_address[3:0])
              LANE_FREQ: read_value = lane_freq[k];
              LANE_AA: read_value = lane_aa[k];
              LANE_THRESH: read_value[11:0] = lane_thresh[k];
              default: begin
              end
            endcase
          end
        end
      end
    endcase
  end

  assign read_error = !listed(read_address);

  // configuration
  assign cfg_lane_en = lane_enable;
  assign cfg_wifi_en = wifi_enable;
  assign cfg_ltf_alone = ltf_alone;
  assign cfg_prio = priority_wifi;
  assign cfg_t128 = wifi_thresh[7:0];
  assign cfg_t512 = wifi_thresh[15:8];
  assign cfg_rmin128 = wifi_rmin128;
  assign cfg_rmin512 = wifi_rmin512;
  assign cfg_stf_len = plateau_stf;
  assign cfg_ltf_len = plateau_ltf;
  assign cfg_veto = wifi_veto;
  assign inj_arm = inject_arm;
  assign inj_bit = inject_bit;

endmodule
