module rtx_credit_timer
  import rtx_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [18:0] now,
  input  logic [15:0] timeout,
  input  logic [2:0]  retry_limit,

  input  logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0] head_seq,
  input  logic [LINKS_PER_GROUP-1:0][7:0]          head_slot,
  input  logic [LINKS_PER_GROUP-1:0][8:0]          window_count,

  input  logic [LINKS_PER_GROUP-1:0]       meta_busy,
  output logic [LINKS_PER_GROUP-1:0]       meta_enable,
  output logic [LINKS_PER_GROUP-1:0]       meta_write,
  output logic [LINKS_PER_GROUP-1:0][7:0]  meta_address,
  output logic [LINKS_PER_GROUP-1:0][31:0] meta_write_data,
  input  logic [LINKS_PER_GROUP-1:0][31:0] meta_read_data,

  output logic [LINKS_PER_GROUP-1:0]               flag_valid,
  output logic [LINKS_PER_GROUP-1:0][SEQ_BITS-1:0] flag_seq,
  output logic [LINKS_PER_GROUP-1:0]               flag_fail,
  output logic [LINKS_PER_GROUP-1:0]               writeback_pending,
  input  logic [LINKS_PER_GROUP-1:0]               flag_taken,
  input  logic [LINKS_PER_GROUP-1:0]               flag_dropped
);

  function automatic logic [7:0] next_slot(input logic [7:0] slot);
    if (slot == 8'(WINDOW_ENTRIES - 1)) begin
      return '0;
    end
    return slot + 8'd1;
  endfunction

  // entries at or past the retry limit keep their send time in units of eight cycles,
  // so that the same 16-bit age compare spaces their replays eight timeouts apart
  logic [15:0] time_fine;
  logic [15:0] time_coarse;

  assign time_fine = now[15:0];
  assign time_coarse = now[18:3];

  for (genvar l = 0; l < LINKS_PER_GROUP; l++) begin : g_link
    logic [SEQ_BITS-1:0] scan_seq;
    logic [7:0]          scan_slot;
    logic                read_valid;
    logic                read_blocked;
    logic [SEQ_BITS-1:0] read_seq;
    logic [7:0]          read_slot;
    logic                word_valid;
    logic [SEQ_BITS-1:0] word_seq;
    logic [7:0]          word_slot;
    logic [31:0]         word;
    logic                word_slow;
    logic                writeback_valid;
    logic [7:0]          held_slot;
    logic [2:0]          held_retry;
    logic [12:0]         held_queue;

    // a read that lost the port to a new cell's write is issued again in the next cycle,
    // so that the scan never waits on the sequencer's grant, while a pending write-back
    // holds the link's new cells for a cycle and always finds the port free
    logic                retry;
    logic [SEQ_BITS-1:0] issue_seq;
    logic [7:0]          issue_slot;
    logic [SEQ_BITS-1:0] issue_offset;
    logic                issue_in_window;
    logic [SEQ_BITS-1:0] held_offset;
    logic                held_in_window;

    assign retry = read_valid && read_blocked;
    assign issue_seq = retry ? read_seq : scan_seq;
    assign issue_slot = retry ? read_slot : scan_slot;
    assign issue_offset = issue_seq - head_seq[l];
    assign issue_in_window = issue_offset < SEQ_BITS'(window_count[l]);
    assign held_offset = flag_seq[l] - head_seq[l];
    assign held_in_window = held_offset < SEQ_BITS'(window_count[l]);

    logic holding;
    logic read_issue;
    logic writeback_issue;

    assign holding = flag_valid[l] || writeback_valid;
    assign read_issue = !holding && issue_in_window;
    assign writeback_issue = writeback_valid && held_in_window;

    // age check
    // an expired entry found while another one is held is left for the next pass
    logic [15:0] word_age;
    logic        raise;
    logic [2:0]  word_retry;
    logic [2:0]  retry_next;
    logic        held_slow;

    assign word_age = (word_slow ? time_coarse : time_fine) - word[31:16];
    assign raise = word_valid && !holding && (word_age > timeout);
    assign word_retry = word[15:13];
    assign retry_next = (word_retry == 3'd7) ? 3'd7 : word_retry + 3'd1;
    assign held_slow = (retry_limit != '0) && (held_retry >= retry_limit);

    assign meta_enable[l] = read_issue || writeback_issue;
    assign meta_write[l] = writeback_issue;
    assign meta_address[l] = writeback_valid ? held_slot : issue_slot;
    assign meta_write_data[l] = {held_slow ? time_coarse : time_fine, held_retry, held_queue};
    assign flag_fail[l] = held_slow;
    assign writeback_pending[l] = writeback_valid;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        scan_seq <= '0;
        scan_slot <= '0;
        read_valid <= 1'b0;
        word_valid <= 1'b0;
        flag_valid[l] <= 1'b0;
        writeback_valid <= 1'b0;
      end else begin
        if (holding) begin
          scan_seq <= flag_seq[l] + 1'b1;
          scan_slot <= next_slot(held_slot);
        end else if (read_issue) begin
          scan_seq <= issue_seq + 1'b1;
          scan_slot <= next_slot(issue_slot);
        end else begin
          scan_seq <= head_seq[l];
          scan_slot <= head_slot[l];
        end

        read_valid <= read_issue;
        word_valid <= read_valid && !read_blocked;

        if (raise) begin
          flag_valid[l] <= 1'b1;
        end else if (flag_taken[l] || flag_dropped[l]) begin
          flag_valid[l] <= 1'b0;
        end

        if (flag_taken[l]) begin
          writeback_valid <= 1'b1;
        end else if (!meta_busy[l]) begin
          writeback_valid <= 1'b0;
        end
      end
    end

    // pipeline data, with the checked entry captured until one is flagged
    always_ff @(posedge clk) begin
      if (read_issue) begin
        read_seq <= issue_seq;
        read_slot <= issue_slot;
      end
      read_blocked <= meta_busy[l];
      word_seq <= read_seq;
      word_slot <= read_slot;
      word <= meta_read_data[l];
      word_slow <= (retry_limit != '0) && (meta_read_data[l][15:13] >= retry_limit);
      if (!holding) begin
        flag_seq[l] <= word_seq;
        held_slot <= word_slot;
        held_retry <= retry_next;
        held_queue <= word[12:0];
      end
    end
  end

endmodule
