// Target tags and in-order reports of the slice. Tags come from a free list of 256, and each
// tag's flags (busy, stale, done, error, lost) live in flip-flops. We chain issued tags in issue
// order through the tag table, whose word holds a tag's window identifier, arrival time and
// successor, and keep the oldest five in front registers where completions, timeouts and a target
// reset act in the same cycle. When nothing issued is outstanding, the line buffer's head is the
// oldest write, and it is dropped if it times out.
module mce_tracker
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // issue pipeline
  input  logic issue,
  input  logic issued,
  input  logic [TAG_W-1:0] issued_tag,
  input  logic killed,
  input  logic inflight,
  input  logic [TAG_W-1:0] inflight_tag,
  output logic tag_available,
  output logic [TAG_W-1:0] tag_next,

  // line buffer head
  input  logic slot_write,
  input  logic consumed_last,
  input  logic head_valid,
  input  logic head_expired,
  input  logic [WID_W-1:0] head_wid,
  input  logic [WID_W-1:0] issue_wid,
  input  logic [TIME_W-1:0] issue_time,
  output logic drop,

  // own lane towards the station
  output logic [LANE_W-1:0] own_lane,

  // time and timeout
  output logic [TIME_W-1:0] now,
  input  logic [TIMEOUT_W-1:0] timeout,

  // status and events
  output logic [TAG_W:0] free_tags,
  output logic event_timeout,
  output logic event_target_error,
  output logic event_late,

  // downstream completion link
  input  logic dn_cpl_ready,
  input  logic dn_cpl_valid,
  input  logic [DN_CPL_W-1:0] dn_cpl_data,
  output logic dn_cpl_credit,
  output logic dn_cpl_rx_ready
);

  localparam int FRONT = 5;
  localparam int GROUP_SIZE = 16;
  localparam int TAG_GROUPS = TAGS / GROUP_SIZE;
  localparam int AVAIL_W = $clog2(DN_CPL_DEPTH + 1);

  // tag table word
  localparam int TABLE_W = 34;
  localparam int TABLE_TIME_LSB = WID_W;
  localparam int TABLE_NEXT_LSB = WID_W + TIME_W;

  function automatic logic [TAGS-1:0] one_hot(input logic [TAG_W-1:0] tag);
    logic [TAGS-1:0] bits;
    bits = '0;
    bits[tag] = 1'b1;
    return bits;
  endfunction

  function automatic logic [3:0] first_set(input logic [GROUP_SIZE-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // time base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // completion receiver

  logic [AVAIL_W-1:0] avail;
  logic grant;
  logic cpl_valid;
  logic [TAG_W-1:0] cpl_tag;
  logic cpl_error;
  logic cpl_ready_seen;
  logic target_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_cpl_rx_ready <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_ready_seen <= 1'b0;
    end else begin
      dn_cpl_rx_ready <= 1'b1;
      cpl_valid <= dn_cpl_valid && dn_cpl_ready && dn_cpl_rx_ready;
      cpl_ready_seen <= dn_cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_cpl_valid) begin
      cpl_tag <= dn_cpl_data[DN_CPL_TAG_LSB +: TAG_W];
      cpl_error <= dn_cpl_data[DN_CPL_ERROR_BIT];
    end
  end

  // Every completion is consumed in the cycle after it arrives, so the single completion register
  // stands for the whole queue and its entry returns as a credit at once.
  assign grant = dn_cpl_rx_ready && (avail != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !dn_cpl_ready) begin
      avail <= AVAIL_W'(DN_CPL_DEPTH);
      dn_cpl_credit <= 1'b0;
    end else begin
      avail <= avail - AVAIL_W'(grant) + AVAIL_W'(cpl_valid);
      dn_cpl_credit <= grant;
    end
  end

  // Target reset as seen one cycle after the pin: it covers exactly the writes sent before the
  // cycle in which the pin was low.
  assign target_reset = !cpl_ready_seen;

  // free list

  logic [TAGS-1:0] busy;
  logic [TAGS-1:0] stale;
  logic [TAGS-1:0] done;
  logic [TAGS-1:0] error;
  logic [TAGS-1:0] lost;
  logic [TAGS-1:0] pipe_hot;
  logic [TAGS-1:0] issued_hot;
  logic [TAGS-1:0] cpl_hot;
  logic [TAGS-1:0] report_hot;
  logic [TAGS-1:0] inflight_hot;
  logic [TAGS-1:0] accept_hot;
  logic [TAGS-1:0] late_stale_hot;
  logic [TAGS-1:0] stale_set_hot;
  logic [TAGS-1:0] free_hot;
  logic [TAGS-1:0] lost_set_hot;

  logic spare_valid;
  logic [TAG_W-1:0] tag_spare;
  logic [TAGS-1:0] candidate;
  logic [TAG_GROUPS-1:0] group_any;
  logic [3:0] group_first [TAG_GROUPS];
  logic [3:0] found_group;
  logic [TAG_W-1:0] found;
  logic found_ok;

  // Two stages of find-first. The two reserved tags are masked out at the first stage and compared
  // at the second, so a tag found from a one-cycle-old bitmap is never handed out twice.
  assign candidate = ~busy
                   & ~issued_hot
                   & ~(tag_available ? one_hot(tag_next) : '0)
                   & ~(spare_valid ? one_hot(tag_spare) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int group = 0; group < TAG_GROUPS; group++) begin
        group_any[group] <= |candidate[group*GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < TAG_GROUPS; group++) begin
      group_first[group] <= first_set(candidate[group*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  assign found_group = first_set(group_any);
  assign found = {found_group, group_first[found_group]};
  assign found_ok = (group_any != '0)
                 && !(tag_available && (found == tag_next))
                 && !(spare_valid && (found == tag_spare));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_available <= 1'b0;
      spare_valid <= 1'b0;
    end else if (issue) begin
      if (spare_valid) begin
        tag_available <= 1'b1;
        spare_valid <= found_ok;
      end else begin
        tag_available <= found_ok;
      end
    end else if (!tag_available) begin
      tag_available <= found_ok;
    end else if (!spare_valid) begin
      spare_valid <= found_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (spare_valid) begin
        tag_next <= tag_spare;
        tag_spare <= found;
      end else begin
        tag_next <= found;
      end
    end else if (!tag_available) begin
      tag_next <= found;
    end else if (!spare_valid) begin
      tag_spare <= found;
    end
  end

  // issue-order chain through the tag table

  logic tail_valid;
  logic [TAG_W-1:0] tail_tag;
  logic [WID_W-1:0] tail_wid;
  logic [TIME_W-1:0] tail_time;
  logic table_write;
  logic table_read;
  logic [TAG_W-1:0] table_read_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TABLE_W-1:0] table_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAG_W-1:0] table_next;

  logic fetch_valid;
  logic [TAG_W-1:0] fetch_tag;
  logic fetch_valid_next;
  logic [TAG_W-1:0] fetch_tag_next;
  logic read_pending;
  logic [TAG_W-1:0] read_tag;

  // The word of a tag is written when its successor issues, so only the tail lacks one. The tail
  // itself is taken from the tail register.
  assign table_write = issued && tail_valid;

  mce_sram_256x34 u_tag_table (
    .clk(clk),
    .scan_en(scan_en),
    .enable(table_write || table_read),
    .write(table_write),
    .address(table_write ? tail_tag : table_read_tag),
    .write_data({(TABLE_W-TABLE_NEXT_LSB-TAG_W)'(0), issued_tag, tail_time, tail_wid}),
    .read_data(table_data)
  );

  assign table_next = table_data[TABLE_NEXT_LSB +: TAG_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (issued) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      tail_tag <= issued_tag;
      tail_wid <= issue_wid;
      tail_time <= issue_time;
    end
  end

  // front of the report queue

  // Fetched tags pass two lookup stages on their way to the front: the first picks each group's
  // flags by the low tag bits, the second picks the group. Events in those cycles are caught on
  // the way, so an entry lands with the same flags as the arrays.
  logic [FRONT-1:0] front_valid;
  logic [TAG_W-1:0] front_tag [FRONT];
  logic [WID_W-1:0] front_wid [FRONT];
  logic [TIME_W-1:0] front_time [FRONT];
  logic [FRONT-1:0] front_done;
  logic [FRONT-1:0] front_error;
  logic [FRONT-1:0] front_lost;
  logic front_expired;
  int occupancy;

  logic pick;
  logic [TAG_W-1:0] pick_tag;
  logic [WID_W-1:0] pick_wid;
  logic [TIME_W-1:0] pick_time;

  logic stage1_valid;
  logic [TAG_W-1:0] stage1_tag;
  logic [WID_W-1:0] stage1_wid;
  logic [TIME_W-1:0] stage1_time;
  logic stage2_valid;
  logic [TAG_W-1:0] stage2_tag;
  logic [WID_W-1:0] stage2_wid;
  logic [TIME_W-1:0] stage2_time;
  logic [TAG_GROUPS-1:0] stage2_done;
  logic [TAG_GROUPS-1:0] stage2_error;
  logic [TAG_GROUPS-1:0] stage2_lost;
  logic stage2_hit;
  logic stage2_hit_error;
  logic stage2_lost_seen;

  logic stage1_hit;
  logic stage1_lost_seen;
  logic land_done;
  logic land_error;
  logic land_lost;
  logic land_hit;

  logic [FRONT:0] seen_done;
  logic [FRONT:0] seen_error;
  logic [FRONT:0] seen_lost;
  logic [1:0] expiring;

  logic [FRONT-1:0] next_valid;
  logic [TAG_W-1:0] next_tag [FRONT];
  logic [WID_W-1:0] next_wid [FRONT];
  logic [TIME_W-1:0] next_time [FRONT];
  logic [FRONT-1:0] next_done;
  logic [FRONT-1:0] next_error;
  logic [FRONT-1:0] next_lost;
  logic inserted;

  logic report;
  logic report_free;
  logic report_timeout;
  logic report_error;
  logic head_hit;

  // entries at the front and on their way there
  always_comb begin
    occupancy = int'(stage1_valid) + int'(stage2_valid);
    for (int k = 0; k < FRONT; k++) begin
      occupancy = occupancy + int'(front_valid[k]);
    end
  end

  // fetch: one pick per cycle from the table, the tail register or the issue stage
  always_comb begin
    pick = 1'b0;
    pick_tag = read_tag;
    pick_wid = table_data[WID_W-1:0];
    pick_time = table_data[TABLE_TIME_LSB +: TIME_W];
    table_read = 1'b0;
    table_read_tag = fetch_tag;
    fetch_valid_next = fetch_valid;
    fetch_tag_next = fetch_tag;

    if (read_pending) begin
      pick = 1'b1;
      if ((table_next != tail_tag) && !table_write && (occupancy + 2 <= FRONT)) begin
        table_read = 1'b1;
        table_read_tag = table_next;
        fetch_valid_next = 1'b0;
      end else begin
        fetch_valid_next = 1'b1;
        fetch_tag_next = table_next;
      end
    end else if (fetch_valid) begin
      if (fetch_tag == tail_tag) begin
        if (occupancy < FRONT) begin
          pick = 1'b1;
          pick_tag = tail_tag;
          pick_wid = tail_wid;
          pick_time = tail_time;
          fetch_valid_next = issued;
          fetch_tag_next = issued_tag;
        end
      end else if (!table_write && (occupancy < FRONT)) begin
        table_read = 1'b1;
        fetch_valid_next = 1'b0;
      end
    end else if (issued) begin
      if (occupancy < FRONT) begin
        pick = 1'b1;
        pick_tag = issued_tag;
        pick_wid = issue_wid;
        pick_time = issue_time;
      end else begin
        fetch_valid_next = 1'b1;
        fetch_tag_next = issued_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      fetch_valid <= fetch_valid_next;
      read_pending <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag <= fetch_tag_next;
    if (table_read) begin
      read_tag <= table_read_tag;
    end
  end

  // first lookup stage
  assign stage1_hit = cpl_valid && (cpl_tag == stage1_tag);
  assign stage1_lost_seen = (target_reset && !(inflight && (inflight_tag == stage1_tag)))
                         || (killed && (inflight_tag == stage1_tag));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= pick;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag <= pick_tag;
    stage1_wid <= pick_wid;
    stage1_time <= pick_time;
    if (stage1_valid) begin
      stage2_tag <= stage1_tag;
      stage2_wid <= stage1_wid;
      stage2_time <= stage1_time;
      stage2_hit <= stage1_hit;
      stage2_hit_error <= cpl_error;
      stage2_lost_seen <= stage1_lost_seen;
      for (int group = 0; group < TAG_GROUPS; group++) begin
        stage2_done[group] <= done[{4'(group), stage1_tag[3:0]}];
        stage2_error[group] <= error[{4'(group), stage1_tag[3:0]}];
        stage2_lost[group] <= lost[{4'(group), stage1_tag[3:0]}];
      end
    end
  end

  // second lookup stage, with the events of both stages applied in order
  always_comb begin
    land_done = stage2_done[stage2_tag[7:4]];
    land_error = stage2_error[stage2_tag[7:4]];
    land_lost = stage2_lost[stage2_tag[7:4]] || stage2_lost_seen;
    if (stage2_hit && !land_done && !land_lost) begin
      land_done = 1'b1;
      land_error = stage2_hit_error;
    end
    land_hit = cpl_valid && (cpl_tag == stage2_tag) && !land_done && !land_lost;
    if (land_hit) begin
      land_done = 1'b1;
      land_error = cpl_error;
    end
    land_lost = land_lost
             || (target_reset && !(inflight && (inflight_tag == stage2_tag)))
             || (killed && (inflight_tag == stage2_tag));
  end

  // flags seen in this cycle, entry FRONT stands for the empty slot behind the last one
  always_comb begin
    for (int k = 0; k < FRONT; k++) begin
      logic hit;
      hit = cpl_valid && (cpl_tag == front_tag[k]) && !front_done[k] && !front_lost[k];
      seen_done[k] = front_done[k] || hit;
      seen_error[k] = front_error[k] || (hit && cpl_error);
      seen_lost[k] = front_lost[k]
                  || (target_reset && !(inflight && (inflight_tag == front_tag[k])))
                  || (killed && (inflight_tag == front_tag[k]));
    end
    seen_done[FRONT] = 1'b0;
    seen_error[FRONT] = 1'b0;
    seen_lost[FRONT] = 1'b0;
  end

  // Timeouts of the two oldest, one cycle ahead of use. A write still on its way to the link does
  // not time out yet, so a stale tag always belongs to a write that the target has seen.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      expiring[k] = front_valid[k]
                 && !(inflight && (inflight_tag == front_tag[k]))
                 && ((now - front_time[k]) >= TIME_W'(timeout));
    end
  end

  // report decision, a completion in this cycle wins over the timeout
  assign head_hit = cpl_valid && (cpl_tag == front_tag[0]) && !front_done[0] && !front_lost[0];
  assign report_free = front_valid[0] && (head_hit || front_done[0] || front_lost[0]);
  assign report_timeout = front_valid[0] && !report_free && front_expired;
  assign report = report_free || report_timeout;

  // A target reset fails every write not yet reported. Its flags reach the front one cycle after
  // the pin falls, so until then the pin and the registered reset fail the report directly. This
  // also covers a completion seen while dn_cpl_ready is low, which must be discarded.
  always_comb begin
    if (head_hit) begin
      report_error = cpl_error || !dn_cpl_ready;
    end else if (front_done[0] || front_lost[0]) begin
      report_error = front_error[0] || front_lost[0] || !dn_cpl_ready || target_reset;
    end else begin
      report_error = 1'b1;
    end
  end

  // shift out the reported entry and append the landing one
  always_comb begin
    inserted = 1'b0;
    for (int k = 0; k < FRONT; k++) begin
      int source;
      source = report ? k + 1 : k;
      if (source < FRONT) begin
        next_valid[k] = front_valid[source];
        next_tag[k] = front_tag[source];
        next_wid[k] = front_wid[source];
        next_time[k] = front_time[source];
      end else begin
        next_valid[k] = 1'b0;
        next_tag[k] = stage2_tag;
        next_wid[k] = stage2_wid;
        next_time[k] = stage2_time;
      end
      next_done[k] = seen_done[source];
      next_error[k] = seen_error[source];
      next_lost[k] = seen_lost[source];

      if (stage2_valid && !inserted && !next_valid[k]) begin
        inserted = 1'b1;
        next_valid[k] = 1'b1;
        next_tag[k] = stage2_tag;
        next_wid[k] = stage2_wid;
        next_time[k] = stage2_time;
        next_done[k] = land_done;
        next_error[k] = land_error;
        next_lost[k] = land_lost;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= '0;
      front_done <= '0;
      front_error <= '0;
      front_lost <= '0;
      front_expired <= 1'b0;
    end else begin
      front_valid <= next_valid;
      front_done <= next_done;
      front_error <= next_error;
      front_lost <= next_lost;
      front_expired <= report ? expiring[1] : expiring[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FRONT; k++) begin
      front_tag[k] <= next_tag[k];
      front_wid[k] <= next_wid[k];
      front_time[k] <= next_time[k];
    end
  end

  // tag flags

  // A tag is taken in the cycle after its issue decision, from the issue stage register, which
  // keeps the decision itself off the 256 flag bits. The finder masks it for that cycle.
  assign pipe_hot = one_hot(inflight_tag);
  assign issued_hot = issued ? pipe_hot : '0;
  assign inflight_hot = inflight ? pipe_hot : '0;
  assign cpl_hot = cpl_valid ? one_hot(cpl_tag) : '0;
  assign report_hot = report ? one_hot(front_tag[0]) : '0;

  assign accept_hot = cpl_hot & busy & ~stale & ~done & ~lost;
  assign late_stale_hot = cpl_hot & busy & stale;
  assign stale_set_hot = report_timeout ? report_hot : '0;

  // A target reset frees every stale tag, including one that times out in the same cycle.
  assign free_hot = (report_free ? report_hot : '0)
                  | late_stale_hot
                  | (target_reset ? (stale | stale_set_hot) : '0);

  assign lost_set_hot = (target_reset ? (busy & ~stale & ~inflight_hot) : '0)
                      | (killed ? pipe_hot : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      stale <= '0;
    end else begin
      busy <= issued_hot | (busy & ~free_hot);
      stale <= (stale | stale_set_hot) & ~free_hot;
    end
  end

  // Done, error and lost need no reset, because they are cleared when their tag is taken and
  // read only while it is busy.
  always_ff @(posedge clk) begin
    done <= ~issued_hot & (done | accept_hot);
    error <= ~issued_hot & (error | (cpl_error ? accept_hot : '0));
    lost <= ~issued_hot & (lost | lost_set_hot);
  end

  // drop of a timed-out line that was never issued

  logic [TAG_W:0] outstanding;
  logic [TAG_W:0] stale_count;
  logic stale_release;
  logic reported;
  logic timed_out;
  logic accepted;
  logic class_valid;
  logic class_error;
  logic class_target_reset;
  logic [TAG_GROUPS-1:0] accept_groups;
  logic [TAG_GROUPS-1:0] late_stale_groups;

  assign drop = (outstanding == '0) && head_valid && head_expired && !slot_write && !consumed_last;

  // own lane: report valid, error, line credit and window identifier
  always_comb begin
    own_lane = '0;
    own_lane[LANE_VALID_BIT] = report || drop;
    own_lane[LANE_ERROR_BIT] = report ? report_error : drop;
    own_lane[LANE_CREDIT_BIT] = issue || drop;
    if (report) begin
      own_lane[LANE_WID_LSB +: WID_W] = front_wid[0];
    end else if (drop) begin
      own_lane[LANE_WID_LSB +: WID_W] = head_wid;
    end
  end

  // counts and events

  // The completion is classified over two cycles: group ORs first, then the events.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      late_stale_groups <= '0;
    end else begin
      class_valid <= cpl_valid && dn_cpl_ready;
      for (int group = 0; group < TAG_GROUPS; group++) begin
        late_stale_groups[group] <= |late_stale_hot[group*GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  always_ff @(posedge clk) begin
    class_error <= cpl_error;
    class_target_reset <= target_reset;
    for (int group = 0; group < TAG_GROUPS; group++) begin
      accept_groups[group] <= |accept_hot[group*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  assign accepted = |accept_groups;
  assign stale_release = (|late_stale_groups) && !class_target_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_timeout <= 1'b0;
      event_target_error <= 1'b0;
      event_late <= 1'b0;
    end else begin
      event_timeout <= report_timeout || drop;
      event_target_error <= class_valid && accepted && class_error;
      event_late <= class_valid && !accepted;
    end
  end

  // The counts follow the issue stage and the reports by one cycle. A drop after an issue comes
  // two cycles later at the earliest, when the count already shows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= 1'b0;
      timed_out <= 1'b0;
    end else begin
      reported <= report;
      timed_out <= report_timeout && !target_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      stale_count <= '0;
      free_tags <= (TAG_W+1)'(TAGS);
    end else begin
      outstanding <= outstanding + (TAG_W+1)'(issued) - (TAG_W+1)'(reported);
      if (target_reset) begin
        stale_count <= '0;
      end else begin
        stale_count <= stale_count + (TAG_W+1)'(timed_out) - (TAG_W+1)'(stale_release);
      end
      free_tags <= (TAG_W+1)'(TAGS) - outstanding - stale_count;
    end
  end

endmodule
