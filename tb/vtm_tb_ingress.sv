module vtm_tb_ingress
  import vtm_pkg::*;
  import vtm_tb_pkg::*;
(
  input  logic clk_core,

  output logic in_desc_valid,
  input  logic in_desc_ready,
  output logic [63:0] in_desc_word,
  output logic [TAG_BITS-1:0] in_desc_tag,

  output logic in_data_valid,
  input  logic in_data_ready,
  output logic in_data_last,
  output logic [TAG_BITS-1:0] in_data_tag,
  output logic [BEAT_BITS-1:0] in_data_payload
);
  timeunit 1ps;
  timeprecision 1ps;

  initial begin
    in_desc_valid = 0;
    in_desc_word = '0;
    in_desc_tag = '0;
    in_data_valid = 0;
    in_data_last = 0;
    in_data_tag = '0;
    in_data_payload = '0;
  end

  // descriptor bus: a word stays presented until it is taken
  always @(posedge clk_core) begin
    desc_entry_t head;
    bit taken;
    taken = in_desc_valid && in_desc_ready;
    if (taken) begin
      head = desc_q.pop_front();
      desc_handshakes++;
      if (trace) begin
        $display("TRACE cycle %0d: in_desc %h tag %0d", cycle, in_desc_word, in_desc_tag);
      end
      case (head.kind)
        ENT_BUNDLE: bundle_handshake(head.rec, cycle);
        ENT_CONFIG: config_handshake(head.word, cycle);
        default: raw_handshake(head.word, cycle);
      endcase
    end
    if (taken || !in_desc_valid) begin
      if (desc_q.size() > 0 && desc_q[0].not_before <= cycle + 1 && !desc_hold &&
          (desc_bubble_pct == 0 || rand_range(0, 99) >= desc_bubble_pct)) begin
        in_desc_valid <= 1;
        in_desc_word <= desc_q[0].word;
        in_desc_tag <= desc_q[0].tag;
      end else begin
        in_desc_valid <= 0;
        in_desc_word <= rand32();
        in_desc_tag <= rand32();
      end
    end
  end

  // frame data
  always @(posedge clk_core) begin
    data_entry_t head;
    bit taken;
    taken = in_data_valid && in_data_ready;
    if (taken) begin
      head = data_q.pop_front();
      data_handshakes++;
      // the descriptor may be taken in the same cycle, before or after this block runs
      if (head.rec >= 0 && recs[head.rec].state == REC_QUEUED &&
          !(in_desc_valid && in_desc_ready && desc_q.size() > 0 && desc_q[0].rec == head.rec)) begin
        fail($sformatf("in_data_ready took a beat of %s before its descriptor", rec_text(head.rec)));
      end
      if (!data_mid_bundle && head.rec >= 0) begin
        bundles_started++;
        bundle_paired(head.rec, cycle);
      end
      if (head.last && head.rec >= 0) begin
        bundles_taken++;
      end
      data_mid_bundle = !head.last;
    end
    if (taken || !in_data_valid) begin
      if (data_q.size() > 0 && data_q[0].not_before <= cycle + 1 && !data_hold &&
          (data_bubble_pct == 0 || rand_range(0, 99) >= data_bubble_pct)) begin
        in_data_valid <= 1;
        in_data_last <= data_q[0].last;
        in_data_tag <= data_q[0].tag;
        in_data_payload <= data_q[0].payload;
      end else begin
        in_data_valid <= 0;
        in_data_last <= rand32();
        in_data_tag <= rand32();
        in_data_payload <= rand256();
      end
    end
  end

endmodule
