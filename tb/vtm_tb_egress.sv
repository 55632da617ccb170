module vtm_tb_egress
  import vtm_pkg::*;
  import vtm_tb_pkg::*;
(
  input  logic clk_core,
  input  logic eg_valid,
  input  logic eg_last,
  input  logic [1:0] eg_kind,
  input  logic eg_error,
  input  logic [SLOT_BITS-1:0] eg_slot,
  input  logic [META_BITS-1:0] eg_meta,
  input  logic [BEAT_BITS-1:0] eg_data
);
  timeunit 1ps;
  timeprecision 1ps;

  bit in_bundle = 0;
  int cur_rec = 0;
  int cur_beat = 0;
  logic [17:0] cur_meta = 0;
  logic [9:0] cur_slot = 0;
  logic [31:0] cur_seed = 0;
  longint cur_first_at = 0;
  bit last_slot_valid = 0;
  int last_slot = 0;
  int seen_epoch = 0;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  function automatic string word_text();
    return $sformatf("kind %0d last %0d error %0d slot %0d meta %0d data[39:0] %h", eg_kind, eg_last, eg_error,
                     eg_slot, eg_meta, eg_data[39:0]);
  endfunction

  // departure windows against the bench's own count of slot boundaries
  function automatic bit window_ok(longint start, longint stop, longint at, int outcome);
    case (outcome)
      OUT_BUNDLE: return at >= start + LAG_LO && at <= stop - 1 + lag_hi(at);
      OUT_LATE: return at >= stop + LAG_LO;
      OUT_LANE_DOWN: return at >= start + LAG_LO;
      default: return 1;
    endcase
  endfunction

  function automatic void check_window(int slot, longint at, int outcome, string what);
    longint start;
    longint stop;
    if (!tl_loaded) begin
      fail($sformatf("%s for slot %0d while no slot number is loaded", what, slot));
      return;
    end
    start = slot_start(slot);
    stop = slot_start((slot + 1) & 1023);
    if (window_ok(start, stop, at, outcome)) begin
      return;
    end
    // a SLOT_NOW write executes before its response, and a release decided before then trails it on egress
    if (tl_prev_valid && at <= tl_prev_until &&
        window_ok(prev_slot_start(slot), prev_slot_start((slot + 1) & 1023), at, outcome)) begin
      return;
    end
    case (outcome)
      OUT_BUNDLE: fail($sformatf("%s: first beat of slot %0d at cycle %0d, the slot runs from %0d to %0d", what, slot,
                                 at, start, stop - 1));
      OUT_LATE: fail($sformatf("%s: LATE release of slot %0d at cycle %0d before the slot ends at %0d", what, slot, at,
                               stop));
      default: fail($sformatf("%s: LANE_DOWN release of slot %0d at cycle %0d before the slot starts at %0d", what,
                              slot, at, start));
    endcase
  endfunction

  function automatic void check_order(int slot);
    if (seen_epoch != tl_epoch) begin
      seen_epoch = tl_epoch;
      last_slot_valid = 0;
    end
    if (last_slot_valid && slot_diff(slot, last_slot) >= 512) begin
      fail($sformatf("bundle of slot %0d starts after a bundle of slot %0d", slot, last_slot));
    end
    last_slot_valid = 1;
    last_slot = slot;
  endfunction

  function automatic bit record_open(int id, string what);
    if (recs[id].state == REC_DONE) begin
      if (recs[id].lost_ok) begin
        fail($sformatf("%s for %s, which was inside the slice at core reset", what, rec_text(id)));
      end else begin
        fail($sformatf("%s for %s, which already had its outcome at cycle %0d", what, rec_text(id),
                       recs[id].out_cycle));
      end
      return 0;
    end
    if (recs[id].state != REC_SENT) begin
      fail($sformatf("%s for %s, whose descriptor was never accepted", what, rec_text(id)));
      return 0;
    end
    return 1;
  endfunction

  // bundle beats
  function automatic void bundle_first(longint at);
    int id;
    longint cycles;
    longint edge_ps;
    if (eg_last) begin
      fail($sformatf("first beat of a bundle with eg_last set: %s", word_text()));
    end
    if (model_mode) begin
      cur_seed = eg_data[31:0];
      if (eg_data != beat_data(cur_seed, 0)) begin
        fail($sformatf("bundle slot %0d meta %0d: beat 0 does not follow the case's data pattern", eg_slot, eg_meta));
      end
      check_window(eg_slot, at, OUT_BUNDLE, $sformatf("bundle meta %0d", eg_meta));
      check_order(eg_slot);
      in_bundle = 1;
      cur_rec = -1;
      cur_beat = 1;
      cur_meta = eg_meta;
      cur_slot = eg_slot;
      return;
    end
    if (!meta_to_rec.exists(eg_meta)) begin
      fail($sformatf("bundle beat with a meta the bench never sent: %s", word_text()));
      return;
    end
    id = meta_to_rec[eg_meta];
    if (!record_open(id, "bundle released")) begin
      return;
    end
    if ((recs[id].allow & OUT_BUNDLE) == 0) begin
      fail($sformatf("bundle released for %s, which must become a drop report (allowed %0d)", rec_text(id),
                     recs[id].allow));
    end
    if (eg_slot != recs[id].slot) begin
      fail($sformatf("bundle %s released with eg_slot %0d", rec_text(id), eg_slot));
    end
    if (eg_data != beat_data(recs[id].seed, 0)) begin
      fail($sformatf("bundle %s: beat 0 data differs from what was sent", rec_text(id)));
    end
    check_window(recs[id].slot, at, OUT_BUNDLE, rec_text(id));
    check_order(recs[id].slot);
    if (recs[id].group == 3 && recs[id].launch_ps > 0) begin
      edge_ps = now_ps() - period_ps;
      cycles = (edge_ps - recs[id].launch_ps + period_ps - 1) / period_ps;
      read_return_samples++;
      if (cycles > worst_read_return) begin
        worst_read_return = cycles;
      end
      info($sformatf("read return %0d cycles, pc%0d", cycles, recs[id].pc));
    end
    in_bundle = 1;
    cur_rec = id;
    cur_beat = 1;
    recs[id].beats_out = 1;
    cur_meta = eg_meta;
    cur_slot = eg_slot;
    cur_first_at = at;
  endfunction

  function automatic void bundle_next(longint at);
    logic [255:0] expected;
    expected = model_mode ? beat_data(cur_seed, cur_beat) : beat_data(recs[cur_rec].seed, cur_beat);
    if (eg_data != expected) begin
      fail($sformatf("bundle slot %0d meta %0d: beat %0d data differs from what was sent", cur_slot, cur_meta,
                     cur_beat));
    end
    if (eg_last != (cur_beat == 7)) begin
      fail($sformatf("bundle slot %0d meta %0d: eg_last %0d on beat %0d", cur_slot, cur_meta, eg_last, cur_beat));
    end
    cur_beat++;
    if (!model_mode) begin
      recs[cur_rec].beats_out = cur_beat;
    end
    if (cur_beat == 8) begin
      in_bundle = 0;
      bundles_released++;
      if (model_mode) begin
        model_saw("B", cur_slot, cur_meta, cur_seed, 0, 0, 0, at);
      end else begin
        record_done(cur_rec, OUT_BUNDLE, at);
      end
    end
  endfunction

  // latest cycle at which the lane of an episode may have gone down in the core
  function automatic longint lane_down_by(int id);
    int lane = recs[id].pc;
    if (recs[id].hit_episode != ep_count[lane]) begin
      return recs[id].hit_start + LANE_DOWN_TOL;
    end
    if (ep_cause[lane] == 2) begin
      return rd_block_from[lane];
    end
    return recs[id].hit_start + LANE_DOWN_TOL;
  endfunction

  // a release under way when its lane goes down ends with one LANE_DOWN word in place of its remaining beats
  function automatic void bundle_cut(longint at);
    int id = cur_rec;
    in_bundle = 0;
    if (eg_data[3:0] != RSN_LANE_DOWN || !eg_last || eg_data[255:4] != 0) begin
      fail($sformatf("word inside bundle slot %0d meta %0d after beat %0d is not a LANE_DOWN cut: %s", cur_slot,
                     cur_meta, cur_beat - 1, word_text()));
      return;
    end
    if (model_mode) begin
      fail($sformatf("bundle slot %0d meta %0d cut after beat %0d, but the case takes no lane down", cur_slot,
                     cur_meta, cur_beat - 1));
      return;
    end
    if (!recs[id].lane_hit) begin
      fail($sformatf("%s cut after beat %0d by a LANE_DOWN word, but lane %0d did not go down during its read",
                     rec_text(id), cur_beat - 1, recs[id].pc));
    end else if (at < recs[id].hit_start) begin
      fail($sformatf("%s cut at cycle %0d, before lane %0d went down at %0d", rec_text(id), at, recs[id].pc,
                     recs[id].hit_start));
    end else if (cur_first_at > lane_down_by(id)) begin
      fail($sformatf("%s: release started at cycle %0d after lane %0d went down at %0d, then cut after beat %0d",
                     rec_text(id), cur_first_at, recs[id].pc, recs[id].hit_start, cur_beat - 1));
    end
    recs[id].cut_beats = cur_beat;
    info($sformatf("%s cut by a LANE_DOWN word after beat %0d", rec_text(id), cur_beat - 1));
    record_done(id, OUT_LANE_DOWN, at);
  endfunction

  // error releases
  function automatic void error_release(longint at);
    int id;
    logic [3:0] reason = eg_data[3:0];
    longint up;
    int outcome;
    if (!eg_last) begin
      fail($sformatf("error release without eg_last: %s", word_text()));
    end
    if (eg_data[255:4] != 0) begin
      fail($sformatf("error release with data above the reason: %s", word_text()));
    end
    if (reason == RSN_LATE) begin
      outcome = OUT_LATE;
    end else if (reason == RSN_LANE_DOWN) begin
      outcome = OUT_LANE_DOWN;
    end else begin
      fail($sformatf("error release with reason %0d: %s", reason, word_text()));
      return;
    end
    if (model_mode) begin
      check_window(eg_slot, at, outcome, $sformatf("error release meta %0d", eg_meta));
      model_saw("E", eg_slot, eg_meta, reason, 0, 0, 0, at);
      return;
    end
    if (!meta_to_rec.exists(eg_meta)) begin
      fail($sformatf("error release with a meta the bench never sent: %s", word_text()));
      return;
    end
    id = meta_to_rec[eg_meta];
    if (!record_open(id, $sformatf("error release (reason %0d)", reason))) begin
      return;
    end
    if (eg_slot != recs[id].slot) begin
      fail($sformatf("error release for %s with eg_slot %0d", rec_text(id), eg_slot));
    end
    check_window(recs[id].slot, at, outcome, rec_text(id));
    if (outcome == OUT_LATE && (recs[id].allow & OUT_LATE) == 0 && !recs[id].lane_hit && !startup_late_ok(id)) begin
      fail($sformatf("LATE release for %s, accepted %0d cycles ahead of its slot (lead at least %0d)", rec_text(id),
                     slot_start(recs[id].slot) - recs[id].hs_cycle, MIN_LEAD_CYCLES));
    end
    if (outcome == OUT_LANE_DOWN) begin
      if (!recs[id].lane_hit) begin
        fail($sformatf("LANE_DOWN release for %s, whose lane was not down while it was read", rec_text(id)));
      end else begin
        up = ep_up_by_episode[recs[id].pc].exists(recs[id].hit_episode) ?
             ep_up_by_episode[recs[id].pc][recs[id].hit_episode] : NEVER;
        if (recs[id].rd_first != 0 && recs[id].rd_first > up) begin
          fail($sformatf("LANE_DOWN release for %s, first read at cycle %0d after the lane came back at %0d",
                         rec_text(id), recs[id].rd_first, up));
        end
        if (recs[id].rd_first == 0 && slot_start(recs[id].slot) > up + lag_hi(at)) begin
          fail($sformatf("LANE_DOWN release for %s, whose slot starts after the lane came back at %0d",
                         rec_text(id), up));
        end
      end
    end
    if ((recs[id].allow & OUT_BUNDLE) == 0) begin
      fail($sformatf("error release for %s, which must become a drop report", rec_text(id)));
    end
    record_done(id, outcome, at);
  endfunction

  // drop reports
  function automatic void drop_report(longint at);
    logic [3:0] reason = eg_data[3:0];
    int id = -1;
    if (!eg_last || !eg_error) begin
      fail($sformatf("drop report without eg_last and eg_error: %s", word_text()));
    end
    drop_reports++;
    if (model_mode) begin
      model_saw("X", eg_slot, eg_meta, reason, 0, 0, 0, at);
      return;
    end
    if (eg_data[255:4] != 0) begin
      fail($sformatf("drop report with data above the reason: %s", word_text()));
    end
    if (reason == RSN_BAD_KIND) begin
      for (int i = 0; i < bad_kind_fields.size(); i++) begin
        if (bad_kind_fields[i] == {eg_slot, eg_meta}) begin
          bad_kind_fields.delete(i);
          bad_kind_pending--;
          return;
        end
      end
      fail($sformatf("BAD_KIND drop report that matches no reserved word sent: %s", word_text()));
      return;
    end
    if (reason == RSN_ECC_DOUBLE) begin
      if (eg_meta != 0) begin
        fail($sformatf("ECC_DOUBLE drop report with meta %0d, must be 0", eg_meta));
      end
      for (int i = 0; i < recs.size(); i++) begin
        if (recs[i].state == REC_SENT && recs[i].ecc == 2 && recs[i].slot == eg_slot) begin
          id = i;
          break;
        end
      end
      if (id < 0) begin
        fail($sformatf("ECC_DOUBLE drop report for slot %0d with no double-bit injection there", eg_slot));
        return;
      end
      record_done(id, OUT_DROP, at);
      return;
    end
    if (!meta_to_rec.exists(eg_meta)) begin
      fail($sformatf("drop report with a meta the bench never sent: %s", word_text()));
      return;
    end
    id = meta_to_rec[eg_meta];
    if (!record_open(id, $sformatf("drop report (reason %0d)", reason))) begin
      return;
    end
    if (eg_slot != recs[id].slot) begin
      fail($sformatf("drop report for %s with eg_slot %0d", rec_text(id), eg_slot));
    end
    if (recs[id].wr_seen) begin
      fail($sformatf("drop report reason %0d for %s, whose beats were written to DRAM", reason, rec_text(id)));
    end
    if (reason == RSN_SLOT_PAST && recs[id].past_from != 0 && recs[id].past_from <= at - REPORT_LATENCY) begin
      uncount(id);
      recs[id].allow = OUT_DROP;
      recs[id].drop_ok = 1 << RSN_SLOT_PAST;
    end
    if ((recs[id].allow & OUT_DROP) == 0 || ((recs[id].drop_ok >> reason) & 1) == 0) begin
      fail($sformatf("drop report reason %0d for %s (allowed outcomes %0d, drop reasons %b)", reason, rec_text(id),
                     recs[id].allow, recs[id].drop_ok[15:0]));
      info($sformatf("  descriptor taken at cycle %0d, first beat at %0d, slot %0d from %0d to %0d", recs[id].hs_cycle,
                     recs[id].first_beat, recs[id].slot, slot_start(recs[id].slot),
                     slot_start((recs[id].slot + 1) & 1023) - 1));
    end
    record_done(id, OUT_DROP, at);
  endfunction

  // configuration responses, in packet order
  function automatic void config_response(longint at);
    resp_t head;
    logic [5:0] address = eg_data[37:32];
    bit write = eg_data[38];
    logic [31:0] value = eg_data[31:0];
    if (!eg_last || eg_slot != 0 || eg_meta != 0 || eg_data[255:39] != 0) begin
      fail($sformatf("configuration response with eg_last, eg_slot, eg_meta or unused data bits wrong: %s",
                     word_text()));
    end
    responses_seen++;
    if (write) begin
      config_settled(address, at);
    end
    if (model_mode) begin
      model_saw("R", 0, 0, value, address, eg_error, write, at);
      return;
    end
    if (resp_q.size() == 0) begin
      fail($sformatf("configuration response with no packet outstanding: %s", word_text()));
      return;
    end
    head = resp_q.pop_front();
    if (address != head.address || write != head.write) begin
      fail($sformatf("configuration response for %s 0x%0h, expected %s 0x%0h next", write ? "write" : "read",
                     address, head.write ? "write" : "read", head.address));
      return;
    end
    if (eg_error != head.error) begin
      fail($sformatf("configuration response %s 0x%0h with eg_error %0d, expected %0d", write ? "write" : "read",
                     address, eg_error, head.error));
    end
    // a SLOT_NOW read may execute anywhere between the two bounds, so any slot
    // number from value_alt up to value is correct
    if (head.check_value && !head.write && address == REG_SLOT_NOW
        && ((head.value - head.value_alt) & 32'h3ff) < 32'd16) begin
      if (((value - head.value_alt) & 32'h3ff) > ((head.value - head.value_alt) & 32'h3ff)) begin
        fail($sformatf("configuration response read 0x0 value 0x%0h, expected 0x%0h to 0x%0h",
                       value, head.value_alt, head.value));
      end
    end else if (head.check_value && value != head.value && value != head.value_alt) begin
      fail($sformatf("configuration response %s 0x%0h value 0x%0h, expected 0x%0h%s", write ? "write" : "read",
                     address, value, head.value,
                     head.value_alt != head.value ? $sformatf(" or 0x%0h", head.value_alt) : ""));
    end
    if (at < head.not_before || at > head.not_after) begin
      fail($sformatf("configuration response %s 0x%0h at cycle %0d, expected from %0d to %0d",
                     write ? "write" : "read", address, at, head.not_before, head.not_after));
    end
  endfunction

  // events
  function automatic void event_word(longint at);
    logic [3:0] code = eg_data[3:0];
    int lane = eg_data[8];
    if (!eg_last || eg_error || eg_slot != 0 || eg_meta != 0 || eg_data[255:9] != 0 || eg_data[7:4] != 0) begin
      fail($sformatf("event with eg_last, eg_error, eg_slot, eg_meta or unused data bits wrong: %s", word_text()));
    end
    if (model_mode && code != EVT_LANE_DOWN && code != EVT_LANE_UP) begin
      model_saw("V", 0, 0, code, 0, 0, 0, at);
    end
    case (code)
      EVT_RESET_DONE: fail("EVT_RESET_DONE without a core reset before it");
      EVT_LANE_DOWN: begin
        if (!ep_active[lane]) begin
          fail($sformatf("EVT_LANE_DOWN for lane %0d, which the bench did not take down", lane));
        end else begin
          ep_down_events[lane]++;
        end
        lane_event_state[lane] = 2;
      end
      EVT_LANE_UP: begin
        if (ep_active[lane]) begin
          if (ep_down_events[lane] == 0) begin
            fail($sformatf("EVT_LANE_UP for lane %0d without EVT_LANE_DOWN before it", lane));
          end
          if (!ep_released[lane]) begin
            fail($sformatf("EVT_LANE_UP for lane %0d before a lane reset with its clock running", lane));
          end else if (at < ep_release_cycle[lane] + reg_cur[REG_READ_LATENCY] + 12) begin
            fail($sformatf("EVT_LANE_UP for lane %0d at cycle %0d, earlier than read latency + 12 after release at %0d",
                           lane, at, ep_release_cycle[lane]));
          end
          ep_active[lane] = 0;
          ep_up_seen[lane] = 1;
          ep_up_cycle[lane] = at;
          ep_up_by_episode[lane][ep_count[lane]] = at;
        end else if (lane_event_state[lane] != 0) begin
          fail($sformatf("EVT_LANE_UP for lane %0d, which was up", lane));
        end else if (at < core_reset_release + reg_cur[REG_READ_LATENCY] + 12) begin
          fail($sformatf("EVT_LANE_UP for lane %0d at cycle %0d, earlier than read latency + 12 after core reset",
                         lane, at));
        end
        lane_event_state[lane] = 1;
      end
      default: fail($sformatf("event with unknown code %0d", code));
    endcase
  endfunction

  function automatic void egress_word(longint at);
    if (trace) begin
      $display("TRACE cycle %0d: egress %s", at, word_text());
    end
    if (expect_reset_done) begin
      expect_reset_done = 0;
      if (eg_kind == EG_EVENT && eg_data[3:0] == EVT_RESET_DONE) begin
        if (!eg_last || eg_error || eg_slot != 0 || eg_meta != 0 || eg_data[255:4] != 0) begin
          fail($sformatf("EVT_RESET_DONE with eg_last, eg_error, eg_slot, eg_meta or data bits wrong: %s",
                         word_text()));
        end
        if (model_mode) begin
          model_saw("V", 0, 0, EVT_RESET_DONE, 0, 0, 0, at);
        end
        return;
      end
      fail($sformatf("first egress word after core reset is not EVT_RESET_DONE: %s", word_text()));
    end
    if (in_bundle) begin
      if (eg_kind == EG_BUNDLE && !eg_error && eg_meta == cur_meta && eg_slot == cur_slot) begin
        bundle_next(at);
        return;
      end
      if (eg_kind == EG_BUNDLE && eg_error && eg_meta == cur_meta && eg_slot == cur_slot) begin
        bundle_cut(at);
        return;
      end
      fail($sformatf("word inside bundle slot %0d meta %0d after beat %0d: %s", cur_slot, cur_meta, cur_beat - 1,
                     word_text()));
      in_bundle = 0;
    end
    case (eg_kind)
      EG_BUNDLE: begin
        if (eg_error) begin
          error_release(at);
        end else begin
          bundle_first(at);
        end
      end
      EG_CFG: config_response(at);
      EG_DROP: drop_report(at);
      default: event_word(at);
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (core_in_reset && cycle >= core_reset_assert + RESET_TOL) begin
      in_bundle = 0;
    end else if (bench_live && eg_valid) begin
      egress_word(cycle);
    end
  end

endmodule
