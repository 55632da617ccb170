module vtm_config
  import vtm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // packets from ingress
  input  logic cfg_valid,
  output logic cfg_ready,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [SLOT_BITS-1:0] cfg_apply_slot,
  input  logic [31:0] cfg_wdata,

  // error injection
  output logic [14:0] ecc_inject,
  input  logic ecc_inject_used,

  // status
  input  logic ecc_corrected_pulse,
  input  logic ecc_uncorrectable_pulse,
  input  logic drop_pulse,
  input  logic win_drop_pulse,
  input  logic [1:0] lane_up,
  input  logic [1:0] watchdog_pulse,

  // configuration and time base
  output cfg_t cfg,
  output logic [SLOT_BITS-1:0] slot_now,
  output logic slot_loaded,
  output logic slot_start,

  // responses
  output logic cfg_rpt_valid,
  input  logic cfg_rpt_ready,
  output report_t cfg_rpt
);

  logic accept;
  logic response_room;
  logic presented;
  logic length_waiting;
  logic hold_checked;
  logic refused_checked;

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] drop_count;
  logic [7:0] watchdog_count0;
  logic [7:0] watchdog_count1;

  // a packet is checked in the cycle it is first presented and taken from the next cycle on,
  // so that the range and slot checks stay off the ready path
  assign cfg_ready = presented && !slot_start && response_room && !hold_checked;
  assign accept = cfg_valid && cfg_ready;

  // current register values
  logic [31:0] current_value;
  logic known_address;
  logic read_only;

  always_comb begin
    current_value = 32'd0;
    known_address = 1'b1;
    read_only = 1'b0;
    case (cfg_addr)
      REG_SLOT_NOW: current_value = 32'(slot_now);
      REG_SLOT_LENGTH: current_value = 32'(cfg.slot_length);
      REG_LOOKAHEAD: current_value = 32'(cfg.lookahead);
      REG_REFRESH_MODE: current_value = 32'(cfg.refresh_per_bank);
      REG_T_REFI: current_value = 32'(cfg.t_refi);
      REG_T_RFC_AB: current_value = 32'(cfg.t_rfc_ab);
      REG_T_RFC_PB: current_value = 32'(cfg.t_rfc_pb);
      REG_T_RCD: current_value = 32'(cfg.t_rcd);
      REG_T_RP: current_value = 32'(cfg.t_rp);
      REG_T_RAS: current_value = 32'(cfg.t_ras);
      REG_T_RC: current_value = 32'(cfg.t_rc);
      REG_T_WR: current_value = 32'(cfg.t_wr);
      REG_T_RRD: current_value = 32'(cfg.t_rrd);
      REG_T_FAW: current_value = 32'(cfg.t_faw);
      REG_READ_LATENCY: current_value = 32'(cfg.read_latency);
      REG_WRITE_LATENCY: current_value = 32'(cfg.write_latency);
      REG_T_WTR: current_value = 32'(cfg.t_wtr);
      REG_T_RTW: current_value = 32'(cfg.t_rtw);
      REG_ECC_INJECT: current_value = 32'(ecc_inject);
      REG_ECC_COUNT: current_value = {uncorrectable_count, corrected_count};
      REG_LANE_STATUS: begin
        current_value = {8'd0, watchdog_count1, watchdog_count0, 6'd0, lane_up};
        read_only = 1'b1;
      end
      REG_DROP_COUNT: current_value = 32'(drop_count);
      default: known_address = 1'b0;
    endcase
  end

  // range check of a write: the value must fit its register, with the stated limits
  logic value_legal;

  always_comb begin
    case (cfg_addr)
      REG_SLOT_NOW: value_legal = cfg_wdata < 32'd1024;
      REG_SLOT_LENGTH: value_legal = cfg_wdata >= 32'(MIN_SLOT_LENGTH) && cfg_wdata < 32'd1024;
      REG_LOOKAHEAD: value_legal = cfg_wdata >= 32'd1 && cfg_wdata < 32'd16;
      REG_REFRESH_MODE: value_legal = cfg_wdata < 32'd2;
      REG_T_REFI: value_legal = cfg_wdata < 32'd4096;
      REG_T_RFC_AB: value_legal = cfg_wdata < 32'd512;
      REG_T_RFC_PB: value_legal = cfg_wdata < 32'd512;
      REG_T_RCD: value_legal = cfg_wdata < 32'd64;
      REG_T_RP: value_legal = cfg_wdata < 32'd64;
      REG_T_RAS: value_legal = cfg_wdata < 32'd64;
      REG_T_RC: value_legal = cfg_wdata < 32'd128;
      REG_T_WR: value_legal = cfg_wdata < 32'd64;
      REG_T_RRD: value_legal = cfg_wdata < 32'd16;
      REG_T_FAW: value_legal = cfg_wdata < 32'd64;
      REG_READ_LATENCY: value_legal = cfg_wdata < 32'd64;
      REG_WRITE_LATENCY: value_legal = cfg_wdata >= 32'd3 && cfg_wdata < 32'd32;
      REG_T_WTR: value_legal = cfg_wdata < 32'd32;
      REG_T_RTW: value_legal = cfg_wdata < 32'd64;
      REG_ECC_INJECT: value_legal = cfg_wdata < 32'h8000;
      default: value_legal = 1'b1;
    endcase
  end

  // a slot-length change must name a slot 1 to 511 ahead; it then waits at the head of the bus
  // until that slot starts, so that everything behind it waits too
  logic length_write;
  logic [SLOT_BITS-1:0] apply_distance;
  logic apply_ahead;
  logic length_hold;
  logic length_refused;

  assign length_write = cfg_write && cfg_addr == REG_SLOT_LENGTH && value_legal && slot_loaded;
  assign apply_distance = cfg_apply_slot - slot_now;
  assign apply_ahead = apply_distance != '0 && !apply_distance[SLOT_BITS-1];
  assign length_refused = length_write && !length_waiting && !apply_ahead;
  assign length_hold = length_write && apply_ahead;

  always_ff @(posedge clk) begin
    if (rst || accept || !cfg_valid) begin
      presented <= 1'b0;
      length_waiting <= 1'b0;
    end else begin
      presented <= 1'b1;
      length_waiting <= length_waiting || length_hold;
    end
  end

  always_ff @(posedge clk) begin
    hold_checked <= length_hold;
    refused_checked <= !known_address || (cfg_write && (read_only || !value_legal || length_refused));
  end

  logic refused;
  logic write_done;

  assign refused = refused_checked;
  assign write_done = accept && cfg_write && !refused;

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg.slot_length <= 10'(RST_SLOT_LENGTH);
      cfg.lookahead <= 4'(RST_LOOKAHEAD);
      cfg.refresh_per_bank <= 1'b0;
      cfg.t_refi <= 12'(RST_T_REFI);
      cfg.t_rfc_ab <= 9'(RST_T_RFC_AB);
      cfg.t_rfc_pb <= 9'(RST_T_RFC_PB);
      cfg.t_rcd <= 6'(RST_T_RCD);
      cfg.t_rp <= 6'(RST_T_RP);
      cfg.t_ras <= 6'(RST_T_RAS);
      cfg.t_rc <= 7'(RST_T_RC);
      cfg.t_wr <= 6'(RST_T_WR);
      cfg.t_rrd <= 4'(RST_T_RRD);
      cfg.t_faw <= 6'(RST_T_FAW);
      cfg.read_latency <= 6'(RST_READ_LATENCY);
      cfg.write_latency <= 5'(RST_WRITE_LATENCY);
      cfg.t_wtr <= 5'(RST_T_WTR);
      cfg.t_rtw <= 6'(RST_T_RTW);
    end else begin
      if (write_done) begin
        case (cfg_addr)
          REG_SLOT_LENGTH: cfg.slot_length <= cfg_wdata[SLOT_BITS-1:0];
          REG_LOOKAHEAD: cfg.lookahead <= cfg_wdata[3:0];
          REG_REFRESH_MODE: cfg.refresh_per_bank <= cfg_wdata[0];
          REG_T_REFI: cfg.t_refi <= cfg_wdata[11:0];
          REG_T_RFC_AB: cfg.t_rfc_ab <= cfg_wdata[8:0];
          REG_T_RFC_PB: cfg.t_rfc_pb <= cfg_wdata[8:0];
          REG_T_RCD: cfg.t_rcd <= cfg_wdata[5:0];
          REG_T_RP: cfg.t_rp <= cfg_wdata[5:0];
          REG_T_RAS: cfg.t_ras <= cfg_wdata[5:0];
          REG_T_RC: cfg.t_rc <= cfg_wdata[6:0];
          REG_T_WR: cfg.t_wr <= cfg_wdata[5:0];
          REG_T_RRD: cfg.t_rrd <= cfg_wdata[3:0];
          REG_T_FAW: cfg.t_faw <= cfg_wdata[5:0];
          REG_READ_LATENCY: cfg.read_latency <= cfg_wdata[5:0];
          REG_WRITE_LATENCY: cfg.write_latency <= cfg_wdata[4:0];
          REG_T_WTR: cfg.t_wtr <= cfg_wdata[4:0];
          REG_T_RTW: cfg.t_rtw <= cfg_wdata[5:0];
          default: ;
        endcase
      end
    end
  end

  // error injection, cleared by the descriptor that takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_inject <= '0;
    end else if (write_done && cfg_addr == REG_ECC_INJECT) begin
      ecc_inject <= cfg_wdata[14:0];
    end else if (ecc_inject_used) begin
      ecc_inject <= '0;
    end
  end

  // status counters saturate
  logic clear_ecc;
  logic clear_drop;
  logic [1:0] drops;

  assign clear_ecc = write_done && cfg_addr == REG_ECC_COUNT;
  assign clear_drop = write_done && cfg_addr == REG_DROP_COUNT;
  assign drops = 2'(drop_pulse) + 2'(win_drop_pulse);

  always_ff @(posedge clk) begin
    if (rst || clear_ecc) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (ecc_corrected_pulse && corrected_count != '1) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (ecc_uncorrectable_pulse && uncorrectable_count != '1) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_drop) begin
      drop_count <= '0;
    end else if (drops != 2'd0) begin
      if (drop_count >= 16'hfffe && (drops == 2'd2 || drop_count == 16'hffff)) begin
        drop_count <= 16'hffff;
      end else begin
        drop_count <= drop_count + 16'(drops);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      watchdog_count0 <= '0;
      watchdog_count1 <= '0;
    end else begin
      if (watchdog_pulse[0] && watchdog_count0 != '1) begin
        watchdog_count0 <= watchdog_count0 + 8'd1;
      end
      if (watchdog_pulse[1] && watchdog_count1 != '1) begin
        watchdog_count1 <= watchdog_count1 + 8'd1;
      end
    end
  end

  // slot time base
  logic [SLOT_BITS-1:0] slot_cycle;
  logic slot_end;
  logic load;

  assign load = write_done && cfg_addr == REG_SLOT_NOW;
  assign slot_end = slot_loaded && slot_cycle >= cfg.slot_length - 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_now <= '0;
      slot_loaded <= 1'b0;
      slot_cycle <= '0;
      slot_start <= 1'b0;
    end else if (load) begin
      slot_now <= cfg_wdata[SLOT_BITS-1:0];
      slot_loaded <= 1'b1;
      slot_cycle <= '0;
      slot_start <= 1'b1;
    end else if (slot_end) begin
      slot_now <= slot_now + 10'd1;
      slot_cycle <= '0;
      slot_start <= 1'b1;
    end else begin
      slot_cycle <= slot_cycle + 10'(slot_loaded);
      slot_start <= 1'b0;
    end
  end

  // responses in packet order
  report_t response;
  logic [31:0] response_value;

  always_comb begin
    if (write_done && (cfg_addr == REG_ECC_COUNT || cfg_addr == REG_DROP_COUNT)) begin
      response_value = 32'd0;
    end else if (write_done) begin
      response_value = cfg_wdata;
    end else begin
      response_value = current_value;
    end
  end

  assign response.kind = EG_CFG;
  assign response.error = refused;
  assign response.slot = '0;
  assign response.meta = '0;
  assign response.data = {1'b0, cfg_write, cfg_addr, response_value};

  vtm_skid_buffer #(
    .WIDTH($bits(report_t))
  ) u_responses (
    .clk(clk),
    .rst(rst),
    .in_valid(accept),
    .in_ready(response_room),
    .in_data(response),
    .out_valid(cfg_rpt_valid),
    .out_ready(cfg_rpt_ready),
    .out_data(cfg_rpt)
  );

endmodule
