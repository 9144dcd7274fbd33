// Issues fetches under free tags and hands their responses to the crossbar with the run records.
module gather_tracker (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // FETCH FROM COALESCER
  input  logic          fetch_valid,
  output logic          fetch_ready,
  input  logic [41:0]   fetch_line,
  input  logic [2:0]    fetch_runs,
  input  logic [255:0]  fetch_record,

  // MEMORY REQUEST
  output logic          mem_req_valid,
  input  logic          mem_req_ready,
  output logic [41:0]   mem_req_addr,
  output logic [5:0]    mem_req_tag,

  // MEMORY RESPONSE
  input  logic          mem_rsp_valid,
  output logic          mem_rsp_ready,
  input  logic [5:0]    mem_rsp_tag,
  input  logic [511:0]  mem_rsp_data,
  input  logic          mem_rsp_error,

  // RECORDS TO CROSSBAR
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [63:0]   rec_data,
  output logic [5:0]    rec_tag,
  output logic          rec_first,
  output logic          rec_last,
  output logic          rec_error,
  output logic [511:0]  rsp_data,

  // TAG RELEASE FROM CROSSBAR
  input  logic          free_valid,
  input  logic [5:0]    free_tag,

  // COUNTER EVENTS
  output logic          drop_pulse,
  output logic          memerr_pulse
);

  // FREE TAG LIST

  logic [5:0]   free_list [64];
  logic [5:0]   free_head;
  logic [5:0]   free_tail;
  logic [6:0]   free_count;
  logic         tag_avail;
  logic [5:0]   alloc_tag;
  logic         accept_fetch;

  assign tag_avail = free_count != 7'd0;
  assign alloc_tag = free_list[free_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= 7'd64;
      for (int t = 0; t < 64; t++) begin
        free_list[t] <= 6'(t);
      end
    end else begin
      if (free_valid) begin
        free_list[free_tail] <= free_tag;
        free_tail <= free_tail + 6'd1;
      end
      if (accept_fetch) begin
        free_head <= free_head + 6'd1;
      end
      free_count <= free_count + {6'd0, free_valid} - {6'd0, accept_fetch};
    end
  end

  // RECORD WRITE

  logic         wr_phase;   // second write cycle of a fetch with three or four runs
  logic         runs_wide;
  logic         first_write;
  logic         skid_valid;
  logic [1:0]   rd_en;
  logic [5:0]   rd_tag;
  logic         rd_half;
  logic [127:0] rd_data;

  assign runs_wide = fetch_runs > 3'd2;
  assign fetch_ready = tag_avail & !skid_valid & (!runs_wide | wr_phase);
  assign first_write = fetch_valid & tag_avail & !skid_valid & !wr_phase;
  assign accept_fetch = fetch_valid & fetch_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_phase <= 1'b0;
    end else if (wr_phase) begin
      wr_phase <= !accept_fetch;
    end else begin
      wr_phase <= first_write & runs_wide;
    end
  end

  gather_rf_record records (
    .clk     (clk),
    .wr_en   (first_write | wr_phase),
    .wr_tag  (alloc_tag),
    .wr_half (wr_phase),
    .wr_data (wr_phase ? fetch_record[255:128] : fetch_record[127:0]),
    .rd_en   (rd_en),
    .rd_tag  (rd_tag),
    .rd_half (rd_half),
    .rd_data (rd_data)
  );

  // OUTSTANDING TAGS
  // A tag is outstanding from the edge at which the memory controller takes
  // its fetch on mem_req until its response is kept. The handshake is
  // registered and sets the bit one edge later, so at the cycle after a
  // response's handshake the bits hold exactly the fetches taken before that
  // edge, and the response is judged against them. A response with a tag
  // whose fetch is still in the skid or output register, or was taken at the
  // same edge, is dropped.

  logic [63:0]  outstanding;
  logic [1:0]   tag_runs [64];   // runs of the fetch less one
  logic         cap_valid;
  logic [5:0]   cap_tag;
  logic         cap_error;
  logic         keep;
  logic         taken_valid;     // a fetch was taken at the last edge
  logic [5:0]   taken_tag;

  assign keep = cap_valid & outstanding[cap_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= mem_req_valid & mem_req_ready;
    end
  end

  // The tag register loads every cycle, so no enable comes from the
  // mem_req_ready port; it is read only under taken_valid.
  always_ff @(posedge clk) begin
    taken_tag <= mem_req_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (taken_valid && taken_tag == 6'(t)) begin
          outstanding[t] <= 1'b1;
        end else if (keep && cap_tag == 6'(t)) begin
          outstanding[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_fetch) begin
      tag_runs[alloc_tag] <= 2'(fetch_runs - 3'd1);
    end
  end

  // REQUEST SKID AND OUTPUT REGISTERS

  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic [41:0]  skid_line;
  logic [5:0]   skid_tag;
  logic         skid_clk;
  logic         out_clk;

  assign out_free = !mem_req_valid | mem_req_ready;
  assign out_load = skid_valid ? out_free : accept_fetch & out_free;
  assign skid_load = accept_fetch & !out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      mem_req_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? !out_free : skid_load;
      mem_req_valid <= out_load | (mem_req_valid & !mem_req_ready);
    end
  end

  // The skid register takes every accepted fetch and is read only while
  // skid_valid is set, so its gate needs no term of mem_req_ready.
  gather_clock_gate skid_gate (
    .clk         (clk),
    .enable      (accept_fetch | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_line <= fetch_line;
    skid_tag <= alloc_tag;
  end

  // The output register's gate opens for any fetch held in the skid
  // register or accepted, and out_free selects between the new fetch and
  // the held one at the registers' inputs. The mem_req_ready port so feeds
  // only register inputs, never a gate enable: a gate's clock leads its
  // registers' clock, and the port's input budget leaves too little time
  // for that lead and the gate's setup time.
  gather_clock_gate out_gate (
    .clk         (clk),
    .enable      (skid_valid | accept_fetch | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free || rst) begin
      mem_req_addr <= skid_valid ? skid_line : fetch_line;
      mem_req_tag <= skid_valid ? skid_tag : alloc_tag;
    end
  end

  // RESPONSE CAPTURE

  logic [511:0] cap_data;
  logic         cap_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
      drop_pulse <= 1'b0;
      memerr_pulse <= 1'b0;
    end else begin
      cap_valid <= mem_rsp_valid & mem_rsp_ready;
      drop_pulse <= cap_valid & !keep;
      memerr_pulse <= keep & cap_error;
    end
  end

  // The capture loads in every cycle with the ready flop high, and is read
  // only under cap_valid. The gate then runs from a flop and not from the
  // mem_rsp_valid port, whose budget is too short for the gate's early clock.
  gather_clock_gate cap_gate (
    .clk         (clk),
    .enable      (mem_rsp_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_tag <= mem_rsp_tag;
    cap_error <= mem_rsp_error;
    cap_data <= mem_rsp_data;
  end

  // RESPONSE QUEUE

  logic [5:0]   queue_tag [4];
  logic         queue_error [4];
  logic [511:0] queue_data [4];
  logic [1:0]   queue_wr;
  logic [1:0]   queue_rd;
  logic [2:0]   queue_count;
  logic         pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      mem_rsp_ready <= 1'b0;
    end else begin
      if (keep) begin
        queue_wr <= queue_wr + 2'd1;
      end
      if (pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      queue_count <= queue_count + {2'd0, keep} - {2'd0, pop};
      // Counts the capture and a response in flight as if both will be kept.
      mem_rsp_ready <= {1'b0, queue_count} + {3'd0, cap_valid} + {3'd0, mem_rsp_ready} <= 4'd3;
    end
  end

  // A stray capture also writes the entry at queue_wr, which mem_rsp_ready
  // has kept free for it. The gate skips the outstanding lookup that way,
  // and queue_wr moves on keep alone.
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic queue_clk;

    gather_clock_gate queue_gate (
      .clk         (clk),
      .enable      ((cap_valid & queue_wr == 2'(q)) | rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [5:0]   tag_q;
    logic         error_q;
    logic [511:0] data_q;

    always_ff @(posedge queue_clk) begin
      tag_q <= cap_tag;
      error_q <= cap_error;
      data_q <= cap_data;
    end

    assign queue_tag[q] = tag_q;
    assign queue_error[q] = error_q;
    assign queue_data[q] = data_q;
  end

  assign rsp_data = queue_data[queue_rd];

  // RECORD READ

  logic         rr_valid;
  logic [5:0]   rr_tag;
  logic [1:0]   rr_rec;
  logic         rr_first;
  logic         rr_last;
  logic         rr_error;
  logic         take;
  logic         skip;
  logic [1:0]   next_index;
  logic         next_valid;
  logic [5:0]   next_tag;
  logic [1:0]   next_rec;
  logic         next_first;
  logic         next_error;

  assign take = rr_valid & rec_ready;
  assign skip = rr_valid & rr_first & take;
  assign pop = take & rr_first;
  assign next_index = queue_rd + {1'b0, skip};

  always_comb begin
    next_valid = 1'b0;
    next_tag = rr_tag;
    next_rec = rr_rec;
    next_first = rr_first;
    next_error = rr_error;
    if (rr_valid && !take) begin
      next_valid = 1'b1;
    end else if (rr_valid && !rr_last) begin
      next_valid = 1'b1;
      next_rec = rr_rec + 2'd1;
      next_first = 1'b0;
    end else if (queue_count > {2'd0, skip}) begin
      next_valid = 1'b1;
      next_tag = queue_tag[next_index];
      next_rec = 2'd0;
      next_first = 1'b1;
      next_error = queue_error[next_index];
    end else if (keep) begin
      next_valid = 1'b1;
      next_tag = cap_tag;
      next_rec = 2'd0;
      next_first = 1'b1;
      next_error = cap_error;
    end
  end

  assign rd_en[0] = next_valid & !next_rec[0];
  assign rd_en[1] = next_valid & next_rec[0];
  assign rd_tag = next_tag;
  assign rd_half = next_rec[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_valid <= 1'b0;
      rr_rec <= '0;
      rr_first <= 1'b0;
      rr_last <= 1'b0;
    end else begin
      rr_valid <= next_valid;
      rr_rec <= next_rec;
      rr_first <= next_first;
      rr_last <= next_rec == tag_runs[next_tag];
    end
  end

  always_ff @(posedge clk) begin
    rr_tag <= next_tag;
    rr_error <= next_error;
  end

  assign rec_valid = rr_valid;
  assign rec_data = rr_rec[0] ? rd_data[127:64] : rd_data[63:0];
  assign rec_tag = rr_tag;
  assign rec_first = rr_first;
  assign rec_last = rr_last;
  assign rec_error = rr_error;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(free_valid && free_count == 7'd64));
      assert (!(free_valid && outstanding[free_tag]));
      assert (!(wr_phase && !fetch_ready));
      assert (!(accept_fetch && outstanding[alloc_tag]));
      assert (!(taken_valid && outstanding[taken_tag]));
      assert (!(taken_valid && keep && cap_tag == taken_tag));
      assert (!(mem_req_valid && mem_req_ready && taken_valid && mem_req_tag == taken_tag));
      assert (!(keep && queue_count == 3'd4));
      assert (!(rec_valid && rec_data[37] == 1'b0));
      assert (!(rec_valid && rec_data[63:38] != '0));
    end
  end

endmodule
