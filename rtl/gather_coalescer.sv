// Merges the element runs of each lane group into eight open line fetches.
module gather_coalescer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // LANE GROUP
  input  logic                  grp_valid,
  output logic                  grp_ready,
  input  logic [5:0]            grp_slot,
  input  logic [1:0]            grp_size,
  input  logic [5:0]            grp_elem,
  input  logic [2:0]            grp_count,
  input  logic                  grp_last,
  input  logic [1:0]            grp_status,
  input  logic [48*LANES-1:0]   elem_addr,

  // FETCH TO TRACKER
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [41:0]           fetch_line,
  output logic [2:0]            fetch_runs,
  output logic [255:0]          fetch_record,

  // EMISSION TO ASSEMBLY
  output logic                  emit_valid,
  output logic [5:0]            emit_slot,
  output logic [2:0]            emit_count,
  output logic                  emit_last,
  output logic [1:0]            emit_status
);

  localparam int ENTRIES = 8;
  localparam int RECW = 37;  // record bits 36:0, the valid bit is added at issue

  // PIPELINE CONTROL

  logic mid_valid;
  logic cur_valid;
  logic accept;
  logic cur_free;
  logic mid_free;

  assign cur_free = !cur_valid | accept;
  assign mid_free = !mid_valid | cur_free;

  // INPUT SKID REGISTER

  logic                 skid_valid;
  logic [5:0]           skid_slot;
  logic [1:0]           skid_size;
  logic [5:0]           skid_elem;
  logic [2:0]           skid_count;
  logic                 skid_last;
  logic [1:0]           skid_status;
  logic [48*LANES-1:0]  skid_addr;
  logic                 take_in;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 skid_clk;

  assign take_in = grp_valid & grp_ready;
  assign skid_load = take_in & !mid_free;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !mid_free;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      grp_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      grp_ready <= !skid_valid_next;
    end
  end

  gather_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slot <= grp_slot;
    skid_size <= grp_size;
    skid_elem <= grp_elem;
    skid_count <= grp_count;
    skid_last <= grp_last;
    skid_status <= grp_status;
    skid_addr <= elem_addr;
  end

  // GROUP SOURCE

  logic                 src_valid;
  logic [5:0]           src_slot;
  logic [1:0]           src_size;
  logic [5:0]           src_elem;
  logic [2:0]           src_count;
  logic                 src_last;
  logic [1:0]           src_status;
  logic [48*LANES-1:0]  src_addr;

  assign src_valid = skid_valid | take_in;
  assign src_slot = skid_valid ? skid_slot : grp_slot;
  assign src_size = skid_valid ? skid_size : grp_size;
  assign src_elem = skid_valid ? skid_elem : grp_elem;
  assign src_count = skid_valid ? skid_count : grp_count;
  assign src_last = skid_valid ? skid_last : grp_last;
  assign src_status = skid_valid ? skid_status : grp_status;
  assign src_addr = skid_valid ? skid_addr : elem_addr;

  // LANE COMPARES

  logic [41:0]        lane_line [LANES];
  logic [5:0]         lane_off [LANES];
  logic [LANES-1:0]   lane_on;
  logic [6:0]         lane_step [LANES];   // offset change from the lane below
  logic [LANES-1:0]   lane_even;           // step equal to the step below
  logic               lane_same [LANES][LANES];
  logic [LANES-1:0]   lane_lead;           // first valid lane of its line

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_line[j] = src_addr[48*j+6 +: 42];
      lane_off[j] = src_addr[48*j +: 6];
      lane_on[j] = 3'(j) < src_count;
    end

    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_same[i][j] = i < j && lane_line[i] == lane_line[j];
      end
    end

    lane_step[0] = 7'd0;
    lane_even[0] = 1'b0;
    for (int j = 1; j < LANES; j++) begin
      lane_step[j] = {1'b0, lane_off[j]} - {1'b0, lane_off[j-1]};
      lane_even[j] = j >= 2 && lane_step[j] == lane_step[j-1];
    end

    for (int c = 0; c < LANES; c++) begin
      lane_lead[c] = lane_on[c];
      for (int i = 0; i < c; i++) begin
        lane_lead[c] = lane_lead[c] & !(lane_on[i] & lane_same[i][c]);
      end
    end
  end

  // MID REGISTER

  logic [5:0]         mid_slot;
  logic [1:0]         mid_size;
  logic [5:0]         mid_elem;
  logic [2:0]         mid_count;
  logic               mid_last;
  logic [1:0]         mid_status;
  logic [41:0]        mid_line [LANES];
  logic [5:0]         mid_off [LANES];
  logic [LANES-1:0]   mid_on;
  logic [6:0]         mid_step [LANES];
  logic [LANES-1:0]   mid_even;
  logic               mid_same [LANES][LANES];
  logic [LANES-1:0]   mid_lead;
  logic               mid_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= 1'b0;
    end else if (mid_free) begin
      mid_valid <= src_valid;
    end
  end

  gather_clock_gate mid_gate (
    .clk         (clk),
    .enable      ((mid_free & src_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_slot <= src_slot;
    mid_size <= src_size;
    mid_elem <= src_elem;
    mid_count <= src_count;
    mid_last <= src_last;
    mid_status <= src_status;
    mid_line <= lane_line;
    mid_off <= lane_off;
    mid_on <= lane_on;
    mid_step <= lane_step;
    mid_even <= lane_even;
    mid_same <= lane_same;
    mid_lead <= lane_lead;
  end

  // RUN FORMATION

  logic [LANES-1:0]   joins;               // lane continues the run of the lane below
  logic [LANES-1:0]   starts;
  logic [2:0]         run_count [LANES];
  logic [6:0]         run_stride [LANES];
  logic [5:0]         run_end_off [LANES];
  logic [7:0]         run_next [LANES];    // offset the run would reach next, signed
  logic [6:0]         run_bytes [LANES];
  logic [2:0]         run_beats [LANES];
  logic [5:0]         run_dst [LANES];
  logic [RECW-1:0]    run_rec [LANES];
  logic [LANES-1:0]   run_class [LANES];   // one-hot lead lane of the run's line
  logic [1:0]         run_pos [LANES];     // order among the runs of its line

  always_comb begin
    logic below_starts;

    joins[0] = 1'b0;
    starts[0] = mid_on[0];
    below_starts = mid_on[0];
    for (int j = 1; j < LANES; j++) begin
      joins[j] = mid_on[j] & mid_same[j-1][j] & (below_starts | mid_even[j]);
      starts[j] = mid_on[j] & !joins[j];
      below_starts = starts[j];
    end

    for (int j = 0; j < LANES; j++) begin
      logic       more;
      logic [2:0] earlier;

      more = 1'b1;
      run_end_off[j] = mid_off[j];
      run_count[j] = 3'd1;
      for (int k = j + 1; k < LANES; k++) begin
        more = more & joins[k];
        if (more) begin
          run_end_off[j] = mid_off[k];
          run_count[j] = 3'(k - j + 1);
        end
      end

      if (j + 1 < LANES && joins[(j+1) % LANES]) begin
        run_stride[j] = mid_step[(j+1) % LANES];
      end else begin
        run_stride[j] = 7'd0;
      end

      run_next[j] = {2'b00, run_end_off[j]} + {run_stride[j][6], run_stride[j]};
      run_bytes[j] = {4'b0000, run_count[j]} << mid_size;
      run_beats[j] = 3'((run_bytes[j] + 7'd15) >> 4);
      run_dst[j] = mid_elem + 6'(j);
      run_rec[j] = {run_beats[j], mid_size, {4'b0000, run_count[j]}, run_stride[j],
                    mid_off[j], run_dst[j], mid_slot};

      earlier = 3'd0;
      for (int c = 0; c < LANES; c++) begin
        run_class[j][c] = starts[j] & mid_lead[c] & (c == j || mid_same[c][j]);
        if (c < j && starts[c] && mid_same[c][j]) begin
          earlier = earlier + 3'd1;
        end
      end
      run_pos[j] = earlier[1:0];
    end
  end

  // LINE CLASSES

  // Per class, indexed by the lead lane of its line.
  logic [2:0]         class_runs [LANES];
  logic [2:0]         class_beats [LANES];
  logic [6:0]         class_use [LANES];     // 16 x beats of all runs but the last, plus its bytes
  logic [3:0]         class_pad [LANES];     // unused bytes of the last beat
  logic [6:0]         class_end [LANES];     // element after the last run
  logic [6:0]         class_stride [LANES];
  logic [7:0]         class_next [LANES];
  logic [2:0]         class_rank [LANES];    // lead lanes below this one
  logic [2:0]         class_total;

  always_comb begin
    logic [2:0] rank;

    rank = 3'd0;
    for (int c = 0; c < LANES; c++) begin
      logic [2:0] base;

      class_rank[c] = rank;
      rank = rank + {2'b00, mid_lead[c]};
      class_runs[c] = 3'd0;
      class_beats[c] = 3'd0;
      base = 3'd0;
      class_end[c] = 7'd0;
      class_stride[c] = 7'd0;
      class_next[c] = 8'd0;
      class_use[c] = 7'd0;
      for (int j = 0; j < LANES; j++) begin
        if (run_class[j][c]) begin
          class_runs[c] = class_runs[c] + 3'd1;
          base = class_beats[c];
          class_beats[c] = class_beats[c] + run_beats[j];
          class_end[c] = {1'b0, run_dst[j]} + {4'b0000, run_count[j]};
          class_stride[c] = run_stride[j];
          class_next[c] = run_next[j];
          class_use[c] = {base, 4'b0000} + run_bytes[j];
        end
      end
    end
    class_total = rank;

    for (int c = 0; c < LANES; c++) begin
      class_pad[c] = 4'(7'd0 - class_use[c]);
    end
  end

  // Extension terms of the group's first run, which continues an entry's last run in place.
  logic [2:0] rest_runs;
  logic [2:0] rest_beats;
  logic [6:0] ext_need;      // bytes the entry's last run must have room for
  logic       first_alone;

  assign rest_runs = class_runs[0] - 3'd1;
  assign rest_beats = class_beats[0] - run_beats[0];
  assign ext_need = run_bytes[0] + {rest_beats, 4'b0000};
  assign first_alone = class_runs[0] == 3'd1;

  // CURRENT GROUP REGISTER

  logic [5:0]         cur_slot;
  logic [5:0]         cur_elem;
  logic [2:0]         cur_count;
  logic               cur_last;
  logic [1:0]         cur_status;
  logic [2:0]         cur_total;
  logic [LANES-1:0]   cur_starts;
  logic [LANES-1:0]   cur_lead;
  logic [41:0]        cur_line [LANES];
  logic [RECW-1:0]    cur_rec [LANES];
  logic [LANES-1:0]   cur_class [LANES];
  logic [1:0]         cur_pos [LANES];
  logic [2:0]         cur_rank [LANES];
  logic [2:0]         cur_runs [LANES];
  logic [2:0]         cur_beats [LANES];
  logic [3:0]         cur_pad [LANES];
  logic [6:0]         cur_end [LANES];
  logic [6:0]         cur_stride [LANES];
  logic [7:0]         cur_next [LANES];
  logic               cur_single;          // first run has one element
  logic [6:0]         cur_first_stride;
  logic [5:0]         cur_first_off;
  logic [5:0]         cur_first_end_off;
  logic [5:0]         cur_first_bytes;
  logic [2:0]         cur_rest_runs;
  logic [6:0]         cur_ext_need;
  logic [1:0]         cur_rest_beats;
  logic               cur_alone;
  logic               cur_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else if (cur_free) begin
      cur_valid <= mid_valid;
    end
  end

  gather_clock_gate cur_gate (
    .clk         (clk),
    .enable      ((cur_free & mid_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_slot <= mid_slot;
    cur_elem <= mid_elem;
    cur_count <= mid_count;
    cur_last <= mid_last;
    cur_status <= mid_status;
    cur_total <= class_total;
    cur_starts <= starts;
    cur_lead <= mid_lead;
    cur_line <= mid_line;
    cur_rec <= run_rec;
    cur_class <= run_class;
    cur_pos <= run_pos;
    cur_rank <= class_rank;
    cur_runs <= class_runs;
    cur_beats <= class_beats;
    cur_pad <= class_pad;
    cur_end <= class_end;
    cur_stride <= class_stride;
    cur_next <= class_next;
    cur_single <= run_count[0] == 3'd1;
    cur_first_stride <= run_stride[0];
    cur_first_off <= mid_off[0];
    cur_first_end_off <= run_end_off[0];
    cur_first_bytes <= run_bytes[0][5:0];
    cur_rest_runs <= rest_runs;
    cur_ext_need <= ext_need;
    cur_rest_beats <= rest_beats[1:0];
    cur_alone <= first_alone;
  end

  // ENTRY STATE

  logic [ENTRIES-1:0] ent_valid;
  logic [ENTRIES-1:0] ent_open;
  logic [41:0]        ent_line [ENTRIES];
  logic [2:0]         room_runs [ENTRIES];
  logic [5:0]         room_bytes [ENTRIES];   // growth of the last run that keeps four beats
  logic [5:0]         last_slot [ENTRIES];
  logic [6:0]         last_end [ENTRIES];
  logic [6:0]         last_stride [ENTRIES];
  logic [7:0]         last_next [ENTRIES];
  logic [RECW-1:0]    ent_rec [ENTRIES][4];
  logic               older [ENTRIES][ENTRIES];   // row entry older than column entry, row below column
  logic [ENTRIES-1:0] fetch_entry;              // one-hot entry on the fetch port
  logic               wr_valid;
  logic [ENTRIES-1:0] wr_touch;
  logic               match [LANES][ENTRIES];   // group line equals the entry line
  logic               match_d [LANES][ENTRIES];
  logic [ENTRIES-1:0] line_load;

  // ISSUE PICK

  // The pick reads only registered state and closes the picked entry, so
  // no merge decision of the current group reaches the fetch port.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pick;
  logic               fetch_free;
  logic               fetch_done;

  assign fetch_free = !fetch_valid | fetch_ready;
  assign fetch_done = fetch_valid & fetch_ready;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = ent_valid[e] & !(wr_valid & wr_touch[e]) & !fetch_entry[e];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      logic beaten;

      beaten = 1'b0;
      for (int x = 0; x < ENTRIES; x++) begin
        if (x < e) begin
          beaten = beaten | (candidate[x] & older[x][e]);
        end else if (x > e) begin
          beaten = beaten | (candidate[x] & !older[e][x]);
        end
      end
      pick[e] = candidate[e] & !beaten;
    end
  end

  // FREE ENTRIES AND STALL
  // The entry on the fetch port is free in the cycle in which the tracker
  // takes it, so a group of LANES distinct lines finds its entries while the
  // port keeps one fetch a cycle. It ranks after the idle entries, so
  // fetch_done, which comes from the tracker late in the cycle, only
  // selects at the end of the stall and reservation paths.

  logic [ENTRIES-1:0] idle;         // free entries other than the port entry
  logic [ENTRIES-1:0] ent_free;
  logic [2:0]         free_rank [ENTRIES];
  logic [3:0]         idle_total;
  logic               idle_enough;
  logic               port_enough;

  always_comb begin
    logic [3:0] rank;

    idle = ~ent_valid;
    ent_free = idle | (fetch_entry & {ENTRIES{fetch_done}});
    rank = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_rank[e] = rank[2:0];
      rank = rank + {3'b000, idle[e]};
    end
    idle_total = rank;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fetch_entry[e]) begin
        free_rank[e] = idle_total[2:0];
      end
    end
  end

  // A group waits until there is a free entry for each of its lines, hit or
  // not, so the stall does not depend on the compare below.
  assign idle_enough = idle_total >= {1'b0, cur_total};
  assign port_enough = idle_total + 4'd1 >= {1'b0, cur_total};
  assign accept = cur_valid & (idle_enough | (fetch_done & port_enough));

  // COMPARE AND FIT

  logic               hit [LANES][ENTRIES];
  logic               merge [LANES][ENTRIES];
  logic               reserve [LANES][ENTRIES];
  logic [ENTRIES-1:0] ext_ok;
  logic [LANES-1:0]   miss;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic fit_ext;

      ext_ok[e] = cur_starts[0]
                 & last_slot[e] == cur_slot
                 & last_end[e] == {1'b0, cur_elem}
                 & (cur_single | cur_first_stride == last_stride[e])
                 & last_next[e] == {2'b00, cur_first_off};
      fit_ext = cur_rest_runs <= room_runs[e] & cur_ext_need <= {1'b0, room_bytes[e]};

      for (int c = 0; c < LANES; c++) begin
        logic fit;

        hit[c][e] = cur_lead[c] & ent_open[e] & !pick[e] & match[c][e];
        if (c == 0 && ext_ok[e]) begin
          fit = fit_ext;
        end else begin
          fit = cur_runs[c] <= room_runs[e] & cur_beats[c] <= {1'b0, room_bytes[e][5:4]};
        end
        merge[c][e] = hit[c][e] & fit;
        reserve[c][e] = cur_lead[c] & ent_free[e] & free_rank[e] == cur_rank[c];
      end
    end

    for (int c = 0; c < LANES; c++) begin
      logic any;

      any = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        any = any | merge[c][e];
      end
      miss[c] = cur_lead[c] & !any;
    end
  end

  // LINE MATCH

  // The line compare is made a cycle ahead. Each group is compared in the mid
  // register with the entry lines and with the lines of the group in the loop,
  // which are the lines that free entries load at this edge.

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_load[e] = 1'b0;
      for (int c = 0; c < LANES; c++) begin
        line_load[e] = line_load[e] | (cur_valid & reserve[c][e]);
      end
    end

    for (int c = 0; c < LANES; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic with_new;

        with_new = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          with_new = with_new | (reserve[k][e] & mid_line[c] == cur_line[k]);
        end
        if (line_load[e]) begin
          match_d[c][e] = cur_free ? with_new : reserve[c][e];
        end else begin
          match_d[c][e] = cur_free ? mid_line[c] == ent_line[e] : match[c][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    match <= match_d;
  end

  // MERGE AND ALLOCATE

  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] merged;
  logic [ENTRIES-1:0] extend;
  logic [ENTRIES-1:0] closing;
  logic               target [LANES][ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc[e] = 1'b0;
      merged[e] = 1'b0;
      closing[e] = pick[e];
      for (int c = 0; c < LANES; c++) begin
        target[c][e] = accept & (merge[c][e] | (reserve[c][e] & miss[c]));
        alloc[e] = alloc[e] | (accept & reserve[c][e] & miss[c]);
        merged[e] = merged[e] | (accept & merge[c][e]);
        closing[e] = closing[e] | (accept & hit[c][e] & !merge[c][e]);
      end
      extend[e] = accept & merge[0][e] & ext_ok[e];
    end
  end

  // COMPARE STATE UPDATE

  // Room is kept as {beats left, pad}, where pad is the unused tail of the
  // last run's final beat. Every candidate is formed ahead of the hit, which
  // then only selects.
  logic [41:0]  line_d [ENTRIES];
  logic [2:0]   runs_d [ENTRIES];
  logic [5:0]   bytes_d [ENTRIES];
  logic [6:0]   end_d [ENTRIES];
  logic [6:0]   stride_d [ENTRIES];
  logic [7:0]   next_d [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [5:0] ext_left;
      logic       grow;

      ext_left = room_bytes[e] - cur_first_bytes;
      grow = !ent_free[e] & hit[0][e] & ext_ok[e] & cur_alone;

      line_d[e] = '0;
      runs_d[e] = '0;
      bytes_d[e] = '0;
      end_d[e] = '0;
      stride_d[e] = '0;
      next_d[e] = '0;
      for (int c = 0; c < LANES; c++) begin
        logic       chosen;
        logic [2:0] runs_left;
        logic [1:0] beats_left;

        if (ent_free[e]) begin
          runs_left = 3'd4 - cur_runs[c];
          beats_left = 2'(3'd4 - cur_beats[c]);
        end else if (c == 0 && ext_ok[e]) begin
          runs_left = room_runs[e] - cur_rest_runs;
          beats_left = ext_left[5:4] - cur_rest_beats;
        end else begin
          runs_left = room_runs[e] - cur_runs[c];
          beats_left = room_bytes[e][5:4] - cur_beats[c][1:0];
        end

        chosen = ent_free[e] ? reserve[c][e] : hit[c][e];
        if (reserve[c][e]) begin
          line_d[e] = line_d[e] | cur_line[c];
        end
        if (chosen) begin
          runs_d[e] = runs_d[e] | runs_left;
          bytes_d[e] = bytes_d[e] | {beats_left, cur_pad[c]};
          end_d[e] = end_d[e] | cur_end[c];
          stride_d[e] = stride_d[e] | cur_stride[c];
          next_d[e] = next_d[e] | cur_next[c];
        end
      end

      // A lone first run stays the entry's last run, so only its end moves.
      if (grow) begin
        bytes_d[e] = ext_left;
        stride_d[e] = last_stride[e];
        next_d[e] = {2'b00, cur_first_end_off} + {last_stride[e][6], last_stride[e]};
      end
    end
  end

  // ENTRY CONTROL

  always_ff @(posedge clk) begin
    if (rst) begin
      ent_valid <= '0;
      ent_open <= '0;
      fetch_valid <= 1'b0;
      fetch_entry <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        for (int x = 0; x < e; x++) begin
          older[x][e] <= 1'b0;
        end
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        ent_valid[e] <= alloc[e] | (ent_valid[e] & !(fetch_done & fetch_entry[e]));
        ent_open[e] <= alloc[e] | (ent_open[e] & !closing[e]);
        for (int x = 0; x < e; x++) begin
          if (alloc[e]) begin
            older[x][e] <= 1'b1;
          end else if (alloc[x]) begin
            older[x][e] <= 1'b0;
          end
        end
      end
      if (fetch_free) begin
        fetch_valid <= pick != '0;
        fetch_entry <= pick;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        line_clk;
    logic        state_clk;
    logic [41:0] line_q;
    logic [2:0]  runs_q;
    logic [5:0]  bytes_q;
    logic [5:0]  slot_q;
    logic [6:0]  end_q;
    logic [6:0]  stride_q;
    logic [7:0]  next_q;

    // A free entry takes the line of the class that reserves it whether or
    // not the class misses, since its contents mean nothing until allocation.
    gather_clock_gate line_gate (
      .clk         (clk),
      .enable      (line_load[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= line_d[e];
    end

    gather_clock_gate state_gate (
      .clk         (clk),
      .enable      ((ent_free[e] & cur_valid) | merged[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      runs_q <= runs_d[e];
      bytes_q <= bytes_d[e];
      slot_q <= cur_slot;
      end_q <= end_d[e];
      stride_q <= stride_d[e];
      next_q <= next_d[e];
    end

    assign ent_line[e] = line_q;
    assign room_runs[e] = runs_q;
    assign room_bytes[e] = bytes_q;
    assign last_slot[e] = slot_q;
    assign last_end[e] = end_q;
    assign last_stride[e] = stride_q;
    assign last_next[e] = next_q;
  end

  // RECORD WRITE STAGE

  // Run records land one cycle after the merge. An entry with a write
  // pending is not picked for issue.
  logic [RECW-1:0]    wr_rec [LANES];
  logic [1:0]         wr_pos [LANES];
  logic [2:0]         wr_count;             // elements of the extending run
  logic [LANES-1:0]   wr_put [ENTRIES];     // runs appended to the entry
  logic [1:0]         wr_base [ENTRIES];    // record of the first appended run, or the extended one
  logic [ENTRIES-1:0] wr_extend;
  logic               wr_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      wr_touch <= '0;
    end else begin
      wr_valid <= accept;
      wr_touch <= alloc | merged;
    end
  end

  gather_clock_gate wr_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_rec <= cur_rec;
    wr_pos <= cur_pos;
    wr_count <= cur_rec[0][27:25];
    wr_extend <= extend;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < LANES; j++) begin
        logic lands;

        lands = 1'b0;
        for (int c = 0; c < LANES; c++) begin
          lands = lands | (cur_class[j][c] & target[c][e]);
        end
        wr_put[e][j] <= lands & !(j == 0 && extend[e]);
      end
      if (ent_free[e]) begin
        wr_base[e] <= 2'd0;
      end else begin
        wr_base[e] <= 2'(3'd4 - room_runs[e] - {2'b00, extend[e]});
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_record
    logic [RECW-1:0] grown;
    logic [6:0]      grown_count;
    logic [6:0]      grown_bytes;

    // The extended record is read back here, after any write of the group before.
    always_comb begin
      grown = ent_rec[e][wr_base[e]];
      grown_count = grown[31:25] + {4'b0000, wr_count};
      grown_bytes = grown_count << grown[33:32];
      grown[31:25] = grown_count;
      grown[36:34] = 3'((grown_bytes + 7'd15) >> 4);
    end

    for (genvar r = 0; r < 4; r++) begin : g_slot
      logic            rec_en;
      logic [RECW-1:0] rec_d;
      logic            rec_clk;
      logic [RECW-1:0] rec_q;

      always_comb begin
        rec_en = wr_valid & wr_extend[e] & wr_base[e] == 2'(r);
        rec_d = rec_en ? grown : '0;
        for (int j = 0; j < LANES; j++) begin
          if (wr_valid && wr_put[e][j] && wr_base[e] + wr_pos[j] == 2'(r)) begin
            rec_en = 1'b1;
            rec_d = rec_d | wr_rec[j];
          end
        end
      end

      gather_clock_gate rec_gate (
        .clk         (clk),
        .enable      (rec_en | rst),
        .test_enable (scan_en),
        .gated_clk   (rec_clk)
      );

      always_ff @(posedge rec_clk) begin
        rec_q <= rec_d;
      end

      assign ent_rec[e][r] = rec_q;
    end
  end

  // FETCH PORT

  // The entry on the port stays valid and unchanged until the tracker takes it.
  always_comb begin
    fetch_line = '0;
    fetch_record = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fetch_entry[e]) begin
        fetch_line = fetch_line | ent_line[e];
        for (int r = 0; r < 4; r++) begin
          fetch_record[64*r +: RECW] = fetch_record[64*r +: RECW] | ent_rec[e][r];
          fetch_record[64*r + 37] = fetch_record[64*r + 37] | (room_runs[e] < 3'(4 - r));
        end
      end
    end
  end

  // The port entry's run count is registered as the entry moves onto the
  // port, where it no longer changes, so fetch_ready in the tracker, and the
  // stall that fetch_done selects, start from flops.
  logic [2:0] pick_runs;

  always_comb begin
    pick_runs = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        pick_runs = pick_runs | (3'd4 - room_runs[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_free) begin
      fetch_runs <= pick_runs;
    end
  end

  // EMISSION

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    emit_slot <= cur_slot;
    emit_count <= cur_count;
    emit_last <= cur_last;
    emit_status <= cur_status;
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst && accept) begin
      logic [3:0] covered;

      covered = 4'd0;
      for (int j = 0; j < LANES; j++) begin
        logic [3:0] landed;

        if (cur_starts[j]) begin
          covered = covered + {1'b0, cur_rec[j][27:25]};
        end
        landed = 4'd0;
        for (int e = 0; e < ENTRIES; e++) begin
          for (int c = 0; c < LANES; c++) begin
            if (cur_class[j][c] && target[c][e]) begin
              landed = landed + 4'd1;
            end
          end
        end
        assert (landed == {3'b000, cur_starts[j]});
      end
      assert (covered == {1'b0, cur_count});
      for (int e = 0; e < ENTRIES; e++) begin
        logic [2:0] hits;

        hits = 3'd0;
        for (int c = 0; c < LANES; c++) begin
          hits = hits + {2'b00, hit[c][e]};
        end
        assert (hits <= 3'd1);
        if (alloc[e] || merged[e]) begin
          assert (runs_d[e] <= 3'd3);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && fetch_done) begin
      logic [3:0] beats;

      beats = 4'd0;
      for (int r = 0; r < 4; r++) begin
        if (fetch_record[64*r + 37]) begin
          beats = beats + {1'b0, fetch_record[64*r + 34 +: 3]};
        end
      end
      assert (fetch_runs != 3'd0 && fetch_runs <= 3'd4);
      for (int e = 0; e < ENTRIES; e++) begin
        if (fetch_entry[e]) begin
          assert (fetch_runs == 3'd4 - room_runs[e]);
        end
      end
      assert (beats != 4'd0 && beats <= 4'd4);
    end
  end

endmodule
