// The resolver turns the hit FIFO into final matches, one packet at a time.
// Hits of the same partition and delta whose bytes touch join the open
// candidate. A hit that does not join closes it, after a forward chain where the
// candidate may still grow, and the closed candidate is committed longest first
// against the last committed match L, with K (the match pushed before L) as the
// floor. A close marker ends the packet, and L and then the end marker are pushed.
// Under ring pressure (hurry) no chain starts and a hit that does not join is
// dropped, so that the head packet is done within a bounded time.
module re_resolve
  import re_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        slot_q,
  input  logic                        hurry,

  input  logic                        fifo_empty,
  input  logic                        fifo_marker,
  input  logic                        fifo_pair,
  input  logic [1:0]                  fifo_part,
  input  logic [STORE_ADDR_BITS-1:0]  fifo_delta,
  input  logic [OFFSET_BITS-1:0]      fifo_start,
  input  logic [OFFSET_BITS-1:0]      fifo_end,
  input  logic                        fifo_back_full,
  input  logic                        fifo_fwd_full,
  output logic                        fifo_pop,

  input  logic                        ahead_valid,
  input  logic                        ahead_marker,
  input  logic [1:0]                  ahead_part,
  input  logic [STORE_ADDR_BITS-1:0]  ahead_delta,
  input  logic [OFFSET_BITS-1:0]      ahead_start,
  input  logic                        ahead_back_full,
  input  logic                        single_hit,
  input  logic                        no_hit,

  input  logic                        hit_written,
  input  logic                        launch_valid,
  input  logic [TAG_BITS-1:0]         launch_tag,
  input  logic [1:0]                  launch_part,
  input  logic [STORE_ADDR_BITS-1:0]  launch_delta,
  input  logic [OFFSET_BITS-1:0]      launch_start,
  input  logic [OFFSET_BITS-1:0]      launch_end,
  input  logic                        launch_fwd_full,
  input  logic [STREAM_BITS-1:0]      launch_position,

  input  logic                        cont_valid,
  input  logic [COUNT_BITS-1:0]       cont_count,
  input  logic [OFFSET_BITS-1:0]      cont_offset,

  output logic [TAG_BITS-1:0]         head_tag,
  output logic [TAG_BITS-1:0]         start_tag,
  input  logic [STREAM_BITS-1:0]      head_start,
  input  logic [11:0]                 head_region,
  input  logic                        head_final,

  output logic                        step_valid,
  output logic [TAG_BITS-1:0]         step_tag,
  output logic                        step_dir,
  output logic                        step_probe,
  output logic [1:0]                  step_part,
  output logic [OFFSET_BITS-1:0]      step_offset,
  output logic [STORE_ADDR_BITS-1:0]  step_ptr,
  output logic [11:0]                 step_ready_at,
  output logic [STREAM_BITS-1:0]      step_span_pos,
  input  logic                        step_grant,
  input  logic                        step_skip,

  input  logic                        mq_full,
  output logic                        push_valid,
  output logic                        push_end,
  output logic [TAG_BITS-1:0]         push_tag,
  output logic [OFFSET_BITS-1:0]      push_start,
  output logic [11:0]                 push_len,
  output logic [1:0]                  push_part,
  output logic [STORE_ADDR_BITS-1:0]  push_addr
);

  localparam logic [11:0] SPAN = 12'(SPAN_BYTES);
  localparam logic [11:0] TWO_SPANS = 12'(2 * SPAN_BYTES);
  localparam logic [11:0] MIN_LAST = 12'(MIN_MATCH - 1);
  localparam logic [COUNT_BITS-1:0] STEP_FULL = COUNT_BITS'(SPAN_BYTES);
  localparam int OUTSTANDING_BITS = 3;

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    FORWARD_SETUP,
    BACKWARD_SETUP,
    FLUSH,
    END_MARK
  } state_t;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_COMPARE,
    COMMIT_TRIM,
    COMMIT_PUSH
  } commit_t;

  state_t                       state;
  commit_t                      commit_step;
  logic                         commit_start;
  logic                         forward_due;
  logic                         inside_last;
  logic                         idle_marker;
  logic                         marker_commit;
  logic                         commit_busy;
  logic                         flush_now;

  // open candidate
  logic                         open_valid;
  logic [OFFSET_BITS-1:0]       open_start;
  logic [OFFSET_BITS-1:0]       open_end;
  logic [1:0]                   open_part;
  logic [STORE_ADDR_BITS-1:0]   open_delta;
  logic                         open_fwd_full;

  // join test against the FIFO head
  logic                         head_joins;
  logic                         head_end_greater;
  logic                         head_end_equal;
  logic                         head_start_less;
  logic                         head_backward;

  // last committed match L and the floor above K
  logic                         last_valid;
  logic [OFFSET_BITS-1:0]       last_start;
  logic [OFFSET_BITS-1:0]       last_end;
  logic [1:0]                   last_part;
  logic [STORE_ADDR_BITS-1:0]   last_delta;
  logic [11:0]                  floor_pos;

  // candidate being committed, lengths kept minus one
  logic [11:0]                  new_start;
  logic [11:0]                  new_end;
  logic [1:0]                   new_part;
  logic [STORE_ADDR_BITS-1:0]   new_delta;
  logic                         new_keep;
  logic                         new_empty;
  logic                         new_overlap;
  logic                         new_inside;
  logic                         new_right;
  logic                         new_first;
  logic                         new_before;
  logic                         new_final;
  logic [11:0]                  new_length;
  logic [11:0]                  last_length;
  logic [11:0]                  right_length;
  logic [11:0]                  left_length;
  logic [11:0]                  cut_length;

  // chain
  logic                         chain_active;
  logic                         chain_early;
  logic                         chain_finish;
  logic                         chain_waits;
  logic [OUTSTANDING_BITS-1:0]  outstanding;
  logic                         chain_stop;
  logic [OFFSET_BITS-1:0]       chain_extent;
  logic                         step_inside;
  logic [11:0]                  forward_next;
  logic                         forward_more;
  logic                         backward_more;
  logic                         chain_done;
  logic                         early_go;
  logic                         start_of_next;
  logic                         start_is_next;
  logic [STREAM_BITS-1:0]       chain_base;
  logic                         ahead_seen;
  logic [1:0]                   ahead_seen_part;
  logic [STORE_ADDR_BITS-1:0]   ahead_seen_delta;
  logic [OFFSET_BITS-1:0]       ahead_seen_start;
  logic                         held_valid;
  logic [TAG_BITS-1:0]          held_tag;
  logic [1:0]                   held_part;
  logic [STORE_ADDR_BITS-1:0]   held_delta;
  logic [OFFSET_BITS-1:0]       held_start;
  logic [STREAM_BITS-1:0]       held_position;
  logic [STREAM_BITS-1:0]       held_base;
  logic [OFFSET_BITS-1:0]       held_end;
  logic                         held_fwd_full;
  logic                         launch_direct;
  logic [TAG_BITS-1:0]          pick_tag;
  logic [1:0]                   pick_part;
  logic [STORE_ADDR_BITS-1:0]   pick_delta;
  logic [OFFSET_BITS-1:0]       pick_start;
  logic [OFFSET_BITS-1:0]       pick_end;
  logic                         pick_fwd_full;
  logic [STREAM_BITS-1:0]       pick_position;
  logic [STREAM_BITS-1:0]       pick_base;
  logic                         launch_go;
  logic                         chain_forward;

  // forward step of a launched hit
  logic                         probe_due;
  logic                         probe_wait;
  logic                         probe_seen;
  logic                         probe_full;
  logic                         probe_result;
  logic [OFFSET_BITS-1:0]       probe_end;
  logic [OFFSET_BITS-1:0]       probe_extent;
  logic [STORE_ADDR_BITS-1:0]   probe_ptr;
  logic [STREAM_BITS-1:0]       probe_pos;

  // last committed candidate of each partition
  logic [3:0]                   seen_valid;
  logic [STORE_ADDR_BITS-1:0]   seen_delta [4];
  logic [OFFSET_BITS-1:0]       seen_start [4];
  logic [OFFSET_BITS-1:0]       seen_end [4];
  logic                         head_seen;

  // packet ends
  logic                         covered;
  logic                         pair_done;
  logic                         end_now;
  logic                         end_last;

  // match queue source
  logic                         push_new;
  logic [11:0]                  push_from;
  logic [11:0]                  push_to;
  logic [STORE_ADDR_BITS-1:0]   push_delta;
  logic [11:0]                  push_count;

  // A forward step asked for while the packet was open can fall past its end
  // once the packet closes. It is then dropped instead of waiting.
  assign step_inside = ({1'b0, step_offset} + 12'd1) < head_region;
  assign forward_next = {1'b0, step_offset} + SPAN;
  assign forward_more = (forward_next + 12'd1) < head_region;
  assign backward_more = {1'b0, step_offset} > SPAN;
  assign chain_done = !step_valid & (outstanding == '0) & !probe_due;
  assign chain_finish = chain_active & !chain_early & chain_done;
  assign chain_waits = chain_active & !chain_early;

  // A hit joins when its matched bytes touch or overlap the open candidate. While
  // a forward chain runs, the bytes its steps have already confirmed count too.
  // The end is merged when the chain finishes, which gives the same candidate as
  // joining after the chain.
  assign head_joins = (fifo_part == open_part) & (fifo_delta == open_delta)
                      & (({1'b0, fifo_start} <= {1'b0, open_end} + 12'd1)
                         | (chain_active & chain_forward & ({1'b0, fifo_start} <= {1'b0, chain_extent} + 12'd1)));
  assign head_end_greater = fifo_end > open_end;
  assign head_end_equal = fifo_end == open_end;
  assign head_start_less = fifo_start < open_start;

  // Once L reaches from the floor to the end of the packet's final region, any
  // later candidate of the packet would lie inside L and be dropped, so we drop
  // it at once instead of chaining it first.
  assign covered = last_valid & !commit_busy & head_final & ({1'b0, last_start} == floor_pos)
                   & (({1'b0, last_end} + 12'd1) == head_region);

  // Bytes below the floor are cut at commit anyway, so a backward chain only
  // runs when the new candidate starts above it.
  assign head_backward = fifo_back_full & ({1'b0, fifo_start} > floor_pos) & !hurry;

  // The first hit of the next packet always opens a candidate with floor 0, so
  // its backward chain can start while this packet is committed and flushed.
  // The entry behind the marker is taken a cycle early, while no pop moves it.
  always_ff @(posedge clk) begin
    if (rst)
      ahead_seen <= 1'b0;
    else
      ahead_seen <= ahead_valid & !ahead_marker & ahead_back_full & (ahead_start != '0) & !fifo_pop;
  end

  always_ff @(posedge clk) begin
    ahead_seen_part <= ahead_part;
    ahead_seen_delta <= ahead_delta;
    ahead_seen_start <= ahead_start;
  end

  // Packets without a candidate end straight from IDLE, one a cycle. A marker
  // entry that closes two packets stays at the head until both ends are out.
  assign end_now = ((state == END_MARK) | ((state == IDLE) & !chain_finish & !chain_waits & !fifo_empty
                                            & fifo_marker & !open_valid & !last_valid & !commit_busy))
                   & !mq_full;
  assign end_last = !fifo_pair | pair_done;

  // One table read serves both packets. Once the head is a close marker and no
  // candidate is open, this packet needs no more chains, so the read moves on.
  assign start_of_next = !open_valid & !fifo_empty & fifo_marker & end_last;
  assign start_tag = head_tag + TAG_BITS'(start_of_next);

  always_ff @(posedge clk) begin
    if (rst)
      start_is_next <= 1'b0;
    else
      start_is_next <= start_of_next;
  end

  assign early_go = !slot_q & !hurry & ahead_seen & start_is_next & !chain_active & !open_valid & !fifo_empty & fifo_marker
                    & end_last & (state != CLOSE) & (state != FORWARD_SETUP) & (state != BACKWARD_SETUP);

  // A backward chain of a hit deeper in the FIFO can also start early, as long
  // as that hit is the only one held and only close markers are ahead of it. It
  // then opens the next candidate, with floor 0, like the entry taken above.
  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (launch_valid && !(launch_go && launch_direct))
      held_valid <= 1'b1;
    else if (hit_written || launch_go || early_go || (fifo_pop && !fifo_marker))
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      held_tag <= launch_tag;
      held_part <= launch_part;
      held_delta <= launch_delta;
      held_start <= launch_start;
      held_end <= launch_end;
      held_fwd_full <= launch_fwd_full;
      held_position <= launch_position;
    end
  end

  assign held_base = held_position - STREAM_BITS'(held_start);

  // A hit that arrives while the FIFO holds no other hit is launched at once.
  assign launch_direct = launch_valid & !held_valid & no_hit;
  assign pick_tag = held_valid ? held_tag : launch_tag;
  assign pick_part = held_valid ? held_part : launch_part;
  assign pick_delta = held_valid ? held_delta : launch_delta;
  assign pick_start = held_valid ? held_start : launch_start;
  assign pick_end = held_valid ? held_end : launch_end;
  assign pick_fwd_full = held_valid ? held_fwd_full : launch_fwd_full;
  assign pick_position = held_valid ? held_position : launch_position;
  assign pick_base = pick_position - STREAM_BITS'(pick_start);

  assign launch_go = !slot_q & !hurry & ((held_valid & single_hit) | launch_direct) & !fifo_empty & fifo_marker & !open_valid
                     & (state == IDLE) & !chain_active & !step_valid & (outstanding == '0) & !early_go;

  // steps in flight
  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + OUTSTANDING_BITS'(step_grant) - OUTSTANDING_BITS'(cont_valid);
  end

  // The first short step fixes the extent, and later steps are discarded.
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_stop <= 1'b0;
      chain_extent <= '0;
    end else if (early_go) begin
      chain_stop <= 1'b0;
      chain_extent <= ahead_seen_start;
    end else if (launch_go) begin
      chain_stop <= 1'b0;
      chain_extent <= pick_start;
    end else if (state == FORWARD_SETUP) begin
      chain_stop <= 1'b0;
      chain_extent <= open_end;
    end else if (state == BACKWARD_SETUP) begin
      chain_stop <= 1'b0;
      chain_extent <= open_start;
    end else if (cont_valid && !chain_stop && !probe_result) begin
      chain_stop <= cont_count != STEP_FULL;
      if (chain_forward)
        chain_extent <= cont_offset + OFFSET_BITS'(cont_count);
      else
        chain_extent <= cont_offset - OFFSET_BITS'(cont_count);
    end
  end

  // A launched hit whose forward count is full also gets its first forward step,
  // issued right behind the backward steps instead of after their results. Its
  // result is the last one of the chain, so it is told apart by the count of
  // steps still out. A full count leaves the forward flag set, and the chain then
  // goes on from the new end when the candidate closes. Another hit written
  // before the step is requested cancels it, because the candidate's end is then
  // likely to move and the step would only take a slot.
  assign probe_result = cont_valid & probe_wait & (outstanding == OUTSTANDING_BITS'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_forward <= 1'b0;
      probe_due <= 1'b0;
      probe_wait <= 1'b0;
      probe_seen <= 1'b0;
      probe_full <= 1'b0;
      probe_extent <= '0;
    end else if (!slot_q && (early_go || launch_go || state == FORWARD_SETUP || state == BACKWARD_SETUP)) begin
      chain_forward <= state == FORWARD_SETUP;
      probe_due <= launch_go & pick_fwd_full & (pick_end != '1);
      probe_wait <= 1'b0;
      probe_seen <= 1'b0;
    end else begin
      if (!slot_q && step_valid && step_probe && (step_grant || step_skip)) begin
        probe_due <= 1'b0;
        probe_wait <= step_grant;
      end else if (hit_written && !step_probe) begin
        probe_due <= 1'b0;
      end
      if (hurry)
        probe_due <= 1'b0;
      if (probe_result) begin
        probe_wait <= 1'b0;
        probe_seen <= 1'b1;
        probe_full <= cont_count == STEP_FULL;
        probe_extent <= cont_offset + OFFSET_BITS'(cont_count);
      end else if (!slot_q && step_valid && step_probe && step_skip) begin
        probe_seen <= 1'b1;
        probe_full <= 1'b0;
        probe_extent <= step_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_go) begin
      probe_end <= pick_end;
      probe_ptr <= pick_delta + STORE_ADDR_BITS'(pick_end);
      probe_pos <= pick_base + STREAM_BITS'(pick_end) + 1'b1;
    end
  end

  // step requests change only at the end of the slot's second cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_probe <= 1'b0;
      step_tag <= '0;
      step_dir <= 1'b0;
      step_part <= '0;
      step_offset <= '0;
      step_ptr <= '0;
      step_ready_at <= '0;
      step_span_pos <= '0;
      chain_base <= '0;
    end else if (!slot_q) begin
      if (hurry) begin
        step_valid <= 1'b0;
        step_probe <= 1'b0;
      end else if (early_go) begin
        step_valid <= 1'b1;
        step_probe <= 1'b0;
        step_tag <= head_tag + 1'b1;
        step_dir <= 1'b0;
        step_part <= ahead_seen_part;
        step_offset <= ahead_seen_start;
        step_ptr <= ahead_seen_delta + STORE_ADDR_BITS'(ahead_seen_start);
        step_ready_at <= '0;
        chain_base <= head_start;
        if ({1'b0, ahead_seen_start} <= SPAN)
          step_span_pos <= head_start;
        else
          step_span_pos <= head_start + STREAM_BITS'(ahead_seen_start) - STREAM_BITS'(SPAN_BYTES);
      end else if (launch_go) begin
        step_valid <= 1'b1;
        step_probe <= 1'b0;
        step_tag <= pick_tag;
        step_dir <= 1'b0;
        step_part <= pick_part;
        step_offset <= pick_start;
        step_ptr <= pick_delta + STORE_ADDR_BITS'(pick_start);
        step_ready_at <= '0;
        chain_base <= pick_base;
        if ({1'b0, pick_start} <= SPAN)
          step_span_pos <= pick_base;
        else
          step_span_pos <= pick_position - STREAM_BITS'(SPAN_BYTES);
      end else if (state == FORWARD_SETUP) begin
        step_valid <= 1'b1;
        step_probe <= 1'b0;
        step_tag <= head_tag;
        step_dir <= 1'b1;
        step_part <= open_part;
        step_offset <= open_end;
        step_ptr <= open_delta + STORE_ADDR_BITS'(open_end);
        step_ready_at <= {1'b0, open_end} + 12'(EXT_BYTES);
        step_span_pos <= head_start + STREAM_BITS'(open_end) + 1'b1;
      end else if (state == BACKWARD_SETUP) begin
        step_valid <= 1'b1;
        step_probe <= 1'b0;
        step_tag <= head_tag;
        step_dir <= 1'b0;
        step_part <= open_part;
        step_offset <= open_start;
        step_ptr <= open_delta + STORE_ADDR_BITS'(open_start);
        step_ready_at <= '0;
        chain_base <= head_start;
        if ({1'b0, open_start} <= SPAN)
          step_span_pos <= head_start;
        else
          step_span_pos <= head_start + STREAM_BITS'(open_start) - STREAM_BITS'(SPAN_BYTES);
      end else if (step_valid && step_grant) begin
        if (step_probe) begin
          step_valid <= 1'b0;
          step_probe <= 1'b0;
        end else if (step_dir) begin
          step_valid <= forward_more & !chain_stop;
          step_offset <= forward_next[OFFSET_BITS-1:0];
          step_ptr <= step_ptr + STORE_ADDR_BITS'(SPAN_BYTES);
          step_ready_at <= step_ready_at + SPAN;
          step_span_pos <= step_span_pos + STREAM_BITS'(SPAN_BYTES);
        end else if (probe_due && !(backward_more && !chain_stop)) begin
          step_valid <= 1'b1;
          step_probe <= 1'b1;
          step_dir <= 1'b1;
          step_offset <= probe_end;
          step_ptr <= probe_ptr;
          step_ready_at <= {1'b0, probe_end} + 12'(EXT_BYTES);
          step_span_pos <= probe_pos;
        end else begin
          step_valid <= backward_more & !chain_stop;
          step_offset <= step_offset - OFFSET_BITS'(SPAN_BYTES);
          step_ptr <= step_ptr - STORE_ADDR_BITS'(SPAN_BYTES);
          if ({1'b0, step_offset} <= TWO_SPANS)
            step_span_pos <= chain_base;
          else
            step_span_pos <= step_span_pos - STREAM_BITS'(SPAN_BYTES);
        end
      end else if (step_probe) begin
        if (step_skip) begin
          step_valid <= 1'b0;
          step_probe <= 1'b0;
        end
      end else if (probe_due && (!step_valid || step_skip || chain_stop)) begin
        step_valid <= 1'b1;
        step_probe <= 1'b1;
        step_dir <= 1'b1;
        step_offset <= probe_end;
        step_ptr <= probe_ptr;
        step_ready_at <= {1'b0, probe_end} + 12'(EXT_BYTES);
        step_span_pos <= probe_pos;
      end else if (step_skip || chain_stop || (step_dir && !step_inside)) begin
        step_valid <= 1'b0;
      end
    end
  end

  // match queue source
  assign push_new = (commit_step == COMMIT_PUSH) & ((last_valid & new_before) | (!last_valid & new_final));
  assign push_from = push_new ? new_start : {1'b0, last_start};
  assign push_to = push_new ? new_end : {1'b0, last_end};
  assign push_delta = push_new ? new_delta : last_delta;
  assign push_count = push_to - push_from + 12'd1;
  assign flush_now = (state == FLUSH) & !mq_full;
  assign commit_busy = commit_step != COMMIT_IDLE;

  always_comb begin
    if (commit_step == COMMIT_PUSH)
      push_valid = new_keep & (last_valid | new_final) & !mq_full;
    else
      push_valid = (flush_now & last_valid) | end_now;
  end

  assign push_end = end_now;
  assign push_tag = head_tag;
  assign push_start = push_from[OFFSET_BITS-1:0];
  assign push_len = push_end ? '0 : push_count;
  assign push_part = push_new ? new_part : last_part;
  assign push_addr = push_delta + STORE_ADDR_BITS'(push_from);

  // A hit inside its partition's last committed candidate, with the same delta,
  // compares bytes that were compared already. It is dropped and leaves the
  // open candidate open. Under ring pressure every hit that does not join is
  // dropped, and a hit opens a candidate only once the commit before it is done.
  assign head_seen = seen_valid[fifo_part] & (seen_delta[fifo_part] == fifo_delta)
                     & (fifo_start >= seen_start[fifo_part]) & (fifo_end <= seen_end[fifo_part]);

  // While a chain of this packet runs only joining and seen hits are taken.
  assign fifo_pop = ((state == IDLE) & !chain_finish & !fifo_empty & !fifo_marker
                     & ((open_valid & (head_joins | hurry)) | head_seen | (!open_valid & !chain_waits & !commit_busy)))
                    | (end_now & end_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid <= '0;
    end else if (end_now) begin
      seen_valid <= '0;
    end else if (commit_start) begin
      seen_valid[open_part] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_start) begin
      seen_delta[open_part] <= open_delta;
      seen_start[open_part] <= open_start;
      seen_end[open_part] <= open_end;
    end
  end

  // candidate state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      head_tag <= '0;
      pair_done <= 1'b0;
      chain_active <= 1'b0;
      chain_early <= 1'b0;
      open_valid <= 1'b0;
      open_start <= '0;
      open_end <= '0;
      open_part <= '0;
      open_delta <= '0;
      open_fwd_full <= 1'b0;
    end else begin
      if (early_go || launch_go) begin
        chain_active <= 1'b1;
        chain_early <= 1'b1;
      end

      if (end_now) begin
        head_tag <= head_tag + 1'b1;
        pair_done <= !end_last;
      end

      case (state)
        IDLE: begin
          if (chain_finish) begin
            chain_active <= 1'b0;
            if (chain_forward) begin
              if (chain_extent > open_end) begin
                open_end <= chain_extent;
                open_fwd_full <= 1'b0;
              end
            end else if (chain_extent < open_start) begin
              open_start <= chain_extent;
            end
            if (probe_seen && probe_extent >= open_end) begin
              open_end <= probe_extent;
              open_fwd_full <= probe_full;
            end
          end else if (covered && open_valid && !chain_active) begin
            open_valid <= 1'b0;
          end else if (!fifo_empty) begin
            if (!fifo_marker && open_valid && head_joins) begin
              if (head_end_greater) begin
                open_end <= fifo_end;
                open_fwd_full <= fifo_fwd_full;
              end else if (head_end_equal) begin
                open_fwd_full <= open_fwd_full | fifo_fwd_full;
              end
              if (head_start_less)
                open_start <= fifo_start;
            end else if (!fifo_marker && (head_seen || (hurry && open_valid))) begin
              state <= IDLE;
            end else if (chain_waits) begin
              state <= IDLE;
            end else if (fifo_marker) begin
              if (marker_commit)
                open_valid <= 1'b0;
              else if (open_valid)
                state <= CLOSE;
              else if (last_valid && !commit_busy)
                state <= FLUSH;
            end else if (!open_valid && commit_busy) begin
              state <= IDLE;
            end else if (!open_valid) begin
              open_valid <= !covered;
              open_start <= fifo_start;
              open_end <= fifo_end;
              open_part <= fifo_part;
              open_delta <= fifo_delta;
              open_fwd_full <= fifo_fwd_full;
              chain_early <= 1'b0;
              // early chain already done
              if (chain_early && chain_done) begin
                chain_active <= 1'b0;
                if (chain_extent < fifo_start)
                  open_start <= chain_extent;
                if (probe_seen && probe_extent >= fifo_end) begin
                  open_end <= probe_extent;
                  open_fwd_full <= probe_full;
                end
              end
              if (head_backward && !chain_early && !covered)
                state <= BACKWARD_SETUP;
            end else begin
              state <= CLOSE;
            end
          end
        end

        // The commit runs on its own, so the next hit can open a candidate at once.
        CLOSE: begin
          if (forward_due) begin
            state <= FORWARD_SETUP;
          end else if (!commit_busy) begin
            open_valid <= 1'b0;
            state <= IDLE;
          end
        end

        FORWARD_SETUP, BACKWARD_SETUP: begin
          if (!slot_q) begin
            chain_active <= 1'b1;
            if (state == FORWARD_SETUP)
              open_fwd_full <= 1'b0;
            state <= IDLE;
          end
        end

        FLUSH: begin
          if (!mq_full)
            state <= END_MARK;
        end

        END_MARK: begin
          if (!mq_full)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // commit engine, owner of L and the floor
  // A candidate closed by its packet's marker is committed straight from IDLE.
  // Once L reaches the end of the packet's final region, a forward chain cannot
  // take a candidate that starts inside L past L's end, so the candidate is
  // dropped at commit whatever the chain finds. It is committed without one.
  assign inside_last = last_valid & !commit_busy & head_final & (open_start >= last_start)
                       & (({1'b0, last_end} + 12'd1) == head_region);
  assign forward_due = open_fwd_full & (({1'b0, open_end} + 12'd1) < head_region) & !inside_last & !hurry;
  assign idle_marker = (state == IDLE) & !chain_finish & !(covered & open_valid & !chain_active) & !fifo_empty
                       & fifo_marker & !chain_waits;
  assign marker_commit = idle_marker & open_valid & !forward_due & !commit_busy;
  assign commit_start = (((state == CLOSE) & !forward_due) | marker_commit) & !commit_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_step <= COMMIT_IDLE;
      last_valid <= 1'b0;
      last_start <= '0;
      last_end <= '0;
      last_part <= '0;
      last_delta <= '0;
      floor_pos <= '0;
      new_start <= '0;
      new_end <= '0;
      new_part <= '0;
      new_delta <= '0;
      new_keep <= 1'b0;
      new_empty <= 1'b0;
      new_overlap <= 1'b0;
      new_inside <= 1'b0;
      new_right <= 1'b0;
      new_first <= 1'b0;
      new_before <= 1'b0;
      new_final <= 1'b0;
      new_length <= '0;
      last_length <= '0;
      right_length <= '0;
      left_length <= '0;
      cut_length <= '0;
    end else begin
      if (flush_now)
        last_valid <= 1'b0;
      if (end_now)
        floor_pos <= '0;

      case (commit_step)
        COMMIT_IDLE: begin
          if (commit_start) begin
            new_start <= (floor_pos > {1'b0, open_start}) ? floor_pos : {1'b0, open_start};
            new_end <= {1'b0, open_end};
            new_part <= open_part;
            new_delta <= open_delta;
            new_final <= !fifo_empty & fifo_marker;
            commit_step <= COMMIT_COMPARE;
          end
        end

        COMMIT_COMPARE: begin
          new_empty <= new_end < new_start;
          new_overlap <= last_valid & (new_start <= {1'b0, last_end}) & (new_end >= {1'b0, last_start});
          new_inside <= (new_start >= {1'b0, last_start}) & (new_end <= {1'b0, last_end});
          new_right <= new_end > {1'b0, last_end};
          new_first <= new_start <= {1'b0, last_start};
          new_before <= new_end < {1'b0, last_start};
          new_length <= new_end - new_start;
          last_length <= {1'b0, last_end} - {1'b0, last_start};
          right_length <= new_end - {1'b0, last_end} - 12'd1;
          left_length <= {1'b0, last_start} - new_start - 12'd1;
          cut_length <= new_start - {1'b0, last_start} - 12'd1;
          if (last_valid) begin
            commit_step <= COMMIT_TRIM;
          end else begin
            new_keep <= (new_end >= new_start) & ((new_end - new_start) >= MIN_LAST);
            commit_step <= COMMIT_PUSH;
          end
        end

        // Longest first, ties to L. The loser keeps its part outside the other
        // and is dropped below 32 bytes. L is kept at least 32 bytes long, so
        // a longer n always survives.
        COMMIT_TRIM: begin
          if (new_empty || (new_overlap && new_inside)) begin
            new_keep <= 1'b0;
          end else if (!new_overlap) begin
            new_keep <= new_length >= MIN_LAST;
          end else if (last_length >= new_length) begin
            if (new_right) begin
              new_start <= {1'b0, last_end} + 12'd1;
              new_keep <= right_length >= MIN_LAST;
              new_before <= 1'b0;
            end else begin
              new_end <= {1'b0, last_start} - 12'd1;
              new_keep <= left_length >= MIN_LAST;
              new_before <= 1'b1;
            end
          end else begin
            new_keep <= 1'b1;
            new_before <= 1'b0;
            if (new_first || cut_length < MIN_LAST)
              last_valid <= 1'b0;
            else
              last_end <= new_start[OFFSET_BITS-1:0] - 1'b1;
          end
          commit_step <= COMMIT_PUSH;
        end

        // An n below L is pushed at once, otherwise L goes out and n takes its place.
        // The last candidate of a packet without L goes straight out as well.
        COMMIT_PUSH: begin
          if (!new_keep) begin
            commit_step <= COMMIT_IDLE;
          end else if (!last_valid && new_final) begin
            if (!mq_full)
              commit_step <= COMMIT_IDLE;
          end else if (last_valid && new_before) begin
            if (!mq_full) begin
              floor_pos <= new_end + 12'd1;
              commit_step <= COMMIT_IDLE;
            end
          end else if (!last_valid || !mq_full) begin
            if (last_valid)
              floor_pos <= {1'b0, last_end} + 12'd1;
            last_valid <= 1'b1;
            last_start <= new_start[OFFSET_BITS-1:0];
            last_end <= new_end[OFFSET_BITS-1:0];
            last_part <= new_part;
            last_delta <= new_delta;
            commit_step <= COMMIT_IDLE;
          end
        end

        default: commit_step <= COMMIT_IDLE;
      endcase
    end
  end

endmodule
