// XTS decrypt and verify engine
module xts_top #(
    parameter int NUM_SLOTS = 32
) (
    input  logic         clk_core,
    input  logic         div_sync,
    input  logic         rst_core_n,
    input  logic         rst_pkt_n,
    input  logic         rst_dma_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out,

    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [105:0] s_axis_tuser,

    output logic         dma_valid,
    input  logic         dma_ready,
    output logic [511:0] dma_data,
    output logic         dma_first,
    output logic         dma_last,
    output logic [15:0]  dma_tag,
    output logic [63:0]  dma_lba,
    output logic [2:0]   dma_status
);

    localparam int N     = NUM_SLOTS;
    localparam int LANES = 8;

    // Clocks and resets
    logic clk_pkt;
    logic clk_dma;
    logic core_rst_n;
    logic [LANES-1:0] lane_core_rst_n;
    logic pkt_rst_n;
    logic dma_rst_n;
    logic pkt_edge_next;

    // Ingress to parser
    logic         beat_valid;
    logic         beat_pop;
    logic [255:0] beat_data;
    logic [31:0]  beat_keep;
    logic         beat_last;
    logic [105:0] beat_user;

    // Parser to slot manager
    logic         piece_valid;
    logic         piece_ready;
    logic [1:0]   piece_kind;
    logic [15:0]  piece_tag;
    logic [7:0]   piece_cmd;
    logic [63:0]  piece_lba;
    logic [5:0]   piece_key;
    logic [255:0] piece_data;
    logic [31:0]  piece_mask;
    logic [3:0]   piece_rotate;
    logic [4:0]   piece_granule;
    logic         piece_last;
    logic         piece_enter;
    logic [15:0]  piece_guard;

    // Slot manager to aligner
    logic         align_valid;
    logic         align_ready;
    logic         align_drop;
    logic         align_last;
    logic [5:0]   align_slot;
    logic [1:0]   align_gen;
    logic [255:0] align_data;
    logic [31:0]  align_mask;
    logic [3:0]   align_rotate;
    logic [4:0]   align_granule;
    logic         align_busy;

    // Slot state
    logic [N-1:0]   slot_open;
    logic [2*N-1:0] slot_gen;
    logic [6*N-1:0] slot_key;
    logic [N-1:0]   t0_ready;

    // Tweak jobs
    logic         alloc_valid;
    logic [5:0]   alloc_slot;
    logic [1:0]   alloc_gen;
    logic [5:0]   alloc_key;
    logic [63:0]  alloc_lba;
    logic         prefetch_hit;
    logic [127:0] prefetch_t0;
    logic         demand_room;
    logic         prefetch_valid;
    logic [5:0]   prefetch_key;
    logic [63:0]  prefetch_lba;
    logic         prefetch_discard;
    logic         jobs_idle;
    logic         key_job_valid;
    logic         key_job_ready;
    logic [127:0] key_job_key;
    logic         key_job_done;
    logic [127:0] key_job_round10;
    logic         job_valid;
    logic         job_ready;
    logic         job_kind;
    logic [127:0] job_key;
    logic [127:0] job_block;
    logic [7:0]   job_id;
    logic         job_abort;
    logic         job_done_valid;
    logic [7:0]   job_done_id;
    logic [127:0] job_done_data;

    // Key table
    logic         key_write_valid;
    logic [5:0]   key_write_index;
    logic [255:0] key_write_word;
    logic         key_job_read_valid;
    logic [5:0]   key_job_read_index;
    logic         key_job_read_return;
    logic         key_context_valid;
    logic         key_context_grant;
    logic [5:0]   key_context_index;
    logic         key_context_return;
    logic [255:0] key_read_data;

    // Slot table
    logic         t0_write_valid;
    logic         t0_write_grant;
    logic [5:0]   t0_write_slot;
    logic [1:0]   t0_write_gen;
    logic [127:0] t0_write_data;
    logic         table_alloc_valid;
    logic         table_alloc_grant;
    logic [5:0]   table_alloc_slot;
    logic [231:0] table_alloc_word;
    logic         table_guard_valid;
    logic         table_guard_grant;
    logic [5:0]   table_guard_slot;
    logic [1:0]   table_guard_gen;
    logic [15:0]  table_guard;
    logic         table_history_valid;
    logic         table_history_grant;
    logic [5:0]   table_history_slot;
    logic         table_history_return;
    logic         table_record_valid;
    logic         table_record_grant;
    logic [5:0]   table_record_slot;
    logic         table_record_return;
    logic         table_context_valid;
    logic         table_context_grant;
    logic [5:0]   table_context_slot;
    logic         table_context_return;
    logic [231:0] table_read_data;

    // Aligner, fragment buffer and queue
    logic [1:0]   row_valid;
    logic         row_ready;
    logic [11:0]  row_slot;
    logic [3:0]   row_gen;
    logic [9:0]   row_granule;
    logic [255:0] row_data;
    logic         part_valid;
    logic         part_ready;
    logic [5:0]   part_slot;
    logic [1:0]   part_gen;
    logic [4:0]   part_granule;
    logic [127:0] part_data;
    logic [15:0]  part_mask;
    logic         merged_valid;
    logic         merged_ready;
    logic [5:0]   merged_slot;
    logic [1:0]   merged_gen;
    logic [4:0]   merged_granule;
    logic [127:0] merged_data;
    logic [1:0]   head_valid;
    logic [1:0]   head_take;
    logic [11:0]  head_slot;
    logic [3:0]   head_gen;
    logic [9:0]   head_granule;
    logic [255:0] head_data;
    logic         queue_empty;
    logic [1:0]   next_valid;
    logic [11:0]  next_slot;
    logic [3:0]   next_gen;
    logic         pipeline_idle;
    logic         ports_idle;
    logic [5:0]   sent_count;
    logic         lanes_quiet;
    logic         retire_empty;

    // Lanes
    logic [LANES-1:0]     in_valid;
    logic [LANES-1:0]     in_ready;
    logic [LANES-1:0]     in_first;
    logic [128*LANES-1:0] in_data;
    logic [6*LANES-1:0]   in_slot;
    logic [2*LANES-1:0]   in_gen;
    logic [5*LANES-1:0]   in_granule;
    logic [LANES-1:0]     out_valid;
    logic [LANES-1:0]     out_ready;
    logic [128*LANES-1:0] out_data;
    logic [16*LANES-1:0]  out_crc;
    logic [6*LANES-1:0]   out_slot;
    logic [2*LANES-1:0]   out_gen;
    logic [5*LANES-1:0]   out_granule;

    // Coverage and release
    logic         push;
    logic         push_room;
    logic [1:0]   push_valid;
    logic [11:0]  push_slot;
    logic [3:0]   push_gen;
    logic [9:0]   push_granule;
    logic [255:0] push_data;
    logic [1:0]   push_marker;
    logic [31:0]  push_crc;
    logic [1:0]   wr_valid;
    logic [1:0]   wr_ready;
    logic [11:0]  wr_slot;
    logic [9:0]   wr_granule;
    logic [255:0] wr_data;
    logic [1:0]   complete_valid;
    logic [11:0]  complete_slot;
    logic [31:0]  complete_crc;
    logic         event_valid;
    logic         event_ready;
    logic [5:0]   event_slot;
    logic [2:0]   event_status;
    logic         ready_valid;
    logic         ready_ready;
    logic [5:0]   ready_slot;
    logic [2:0]   ready_status;
    logic [15:0]  ready_tag;
    logic [63:0]  ready_lba;
    logic         free_valid;
    logic [5:0]   free_slot;
    logic         dma_stall;

    // Make the clocks and resets
    xts_clocks u_clocks (
        .clk_core (clk_core),
        .div_sync (div_sync),
        .test_mode(test_mode),
        .clk_pkt  (clk_pkt),
        .clk_dma  (clk_dma)
    );

    xts_resets #(
        .LANES(LANES)
    ) u_resets (
        .clk_core  (clk_core),
        .clk_pkt   (clk_pkt),
        .clk_dma   (clk_dma),
        .div_sync  (div_sync),
        .rst_core_n(rst_core_n),
        .rst_pkt_n (rst_pkt_n),
        .rst_dma_n (rst_dma_n),
        .core_rst_n(core_rst_n),
        .lane_core_rst_n(lane_core_rst_n),
        .pkt_rst_n (pkt_rst_n),
        .dma_rst_n (dma_rst_n)
    );

    xts_phase #(
        .RATIO(2)
    ) u_pkt_phase (
        .fast_clk      (clk_core),
        .fast_rst_n    (core_rst_n),
        .slow_clk      (clk_pkt),
        .slow_rst_n    (pkt_rst_n),
        .slow_edge_next(pkt_edge_next)
    );

    // Top chains are stitched after synthesis
    assign scan_out[19:16] = 4'd0;

    // Take ingress beats
    xts_ingress u_ingress (
        .clk_pkt      (clk_pkt),
        .pkt_rst_n    (pkt_rst_n),
        .scan_en      (scan_en),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tkeep (s_axis_tkeep),
        .s_axis_tlast (s_axis_tlast),
        .s_axis_tuser (s_axis_tuser),
        .beat_valid   (beat_valid),
        .beat_pop     (beat_pop),
        .beat_data    (beat_data),
        .beat_keep    (beat_keep),
        .beat_last    (beat_last),
        .beat_user    (beat_user)
    );

    xts_parser u_parser (
        .clk_pkt      (clk_pkt),
        .pkt_rst_n    (pkt_rst_n),
        .scan_en      (scan_en),
        .beat_valid   (beat_valid),
        .beat_pop     (beat_pop),
        .beat_data    (beat_data),
        .beat_keep    (beat_keep),
        .beat_last    (beat_last),
        .beat_user    (beat_user),
        .piece_valid  (piece_valid),
        .piece_ready  (piece_ready),
        .piece_kind   (piece_kind),
        .piece_tag    (piece_tag),
        .piece_cmd    (piece_cmd),
        .piece_lba    (piece_lba),
        .piece_key    (piece_key),
        .piece_data   (piece_data),
        .piece_mask   (piece_mask),
        .piece_rotate (piece_rotate),
        .piece_granule(piece_granule),
        .piece_last   (piece_last),
        .piece_enter  (piece_enter),
        .piece_guard  (piece_guard)
    );

    // Resolve sectors to slots
    // A key load also waits for the lanes and the coverage unit to drain, so that
    // every sector whose bytes and guard have all arrived is already decided.
    assign pipeline_idle = !align_busy && !part_valid && !merged_valid && queue_empty && ports_idle && lanes_quiet
                           && retire_empty;

    xts_slot_manager #(
        .NUM_SLOTS(N)
    ) u_slot_manager (
        .clk_pkt             (clk_pkt),
        .pkt_rst_n           (pkt_rst_n),
        .scan_en             (scan_en),
        .piece_valid         (piece_valid),
        .piece_ready         (piece_ready),
        .piece_kind          (piece_kind),
        .piece_tag           (piece_tag),
        .piece_cmd           (piece_cmd),
        .piece_lba           (piece_lba),
        .piece_key           (piece_key),
        .piece_data          (piece_data),
        .piece_mask          (piece_mask),
        .piece_rotate        (piece_rotate),
        .piece_granule       (piece_granule),
        .piece_last          (piece_last),
        .piece_enter         (piece_enter),
        .piece_guard         (piece_guard),
        .align_valid         (align_valid),
        .align_ready         (align_ready),
        .align_drop          (align_drop),
        .align_last          (align_last),
        .align_slot          (align_slot),
        .align_gen           (align_gen),
        .align_data          (align_data),
        .align_mask          (align_mask),
        .align_rotate        (align_rotate),
        .align_granule       (align_granule),
        .slot_open           (slot_open),
        .slot_gen            (slot_gen),
        .slot_key            (slot_key),
        .t0_ready            (t0_ready),
        .alloc_valid         (alloc_valid),
        .alloc_slot          (alloc_slot),
        .alloc_gen           (alloc_gen),
        .alloc_key           (alloc_key),
        .alloc_lba           (alloc_lba),
        .prefetch_hit        (prefetch_hit),
        .prefetch_t0         (prefetch_t0),
        .demand_room         (demand_room),
        .prefetch_valid      (prefetch_valid),
        .prefetch_key        (prefetch_key),
        .prefetch_lba        (prefetch_lba),
        .prefetch_discard    (prefetch_discard),
        .t0_set_valid        (t0_write_valid && t0_write_grant),
        .t0_set_slot         (t0_write_slot),
        .t0_set_gen          (t0_write_gen),
        .jobs_idle           (jobs_idle),
        .key_job_valid       (key_job_valid),
        .key_job_ready       (key_job_ready),
        .key_job_key         (key_job_key),
        .key_job_done        (key_job_done),
        .key_job_round10     (key_job_round10),
        .key_write_valid     (key_write_valid),
        .key_write_index     (key_write_index),
        .key_write_word      (key_write_word),
        .table_alloc_valid   (table_alloc_valid),
        .table_alloc_grant   (table_alloc_grant),
        .table_alloc_slot    (table_alloc_slot),
        .table_alloc_word    (table_alloc_word),
        .table_guard_valid   (table_guard_valid),
        .table_guard_grant   (table_guard_grant),
        .table_guard_slot    (table_guard_slot),
        .table_guard_gen     (table_guard_gen),
        .table_guard         (table_guard),
        .table_history_valid (table_history_valid),
        .table_history_grant (table_history_grant),
        .table_history_slot  (table_history_slot),
        .table_history_return(table_history_return),
        .table_read_identity (table_read_data[215:128]),
        .complete_valid      (complete_valid),
        .complete_slot       (complete_slot),
        .event_valid         (event_valid),
        .event_ready         (event_ready),
        .event_slot          (event_slot),
        .event_status        (event_status),
        .free_valid          (free_valid),
        .free_slot           (free_slot),
        .dma_stall           (dma_stall),
        .pipeline_idle       (pipeline_idle)
    );

    // Run tweak jobs
    xts_job_control u_job_control (
        .clk_pkt         (clk_pkt),
        .pkt_rst_n       (pkt_rst_n),
        .scan_en         (scan_en),
        .alloc_valid     (alloc_valid),
        .alloc_slot      (alloc_slot),
        .alloc_gen       (alloc_gen),
        .alloc_key       (alloc_key),
        .alloc_lba       (alloc_lba),
        .prefetch_hit    (prefetch_hit),
        .prefetch_t0     (prefetch_t0),
        .demand_room     (demand_room),
        .prefetch_valid  (prefetch_valid),
        .prefetch_key    (prefetch_key),
        .prefetch_lba    (prefetch_lba),
        .prefetch_discard(prefetch_discard),
        .discard_key     (key_write_index),
        .jobs_idle       (jobs_idle),
        .key_job_valid   (key_job_valid),
        .key_job_ready   (key_job_ready),
        .key_job_key     (key_job_key),
        .key_job_done    (key_job_done),
        .key_job_round10 (key_job_round10),
        .key_read_valid  (key_job_read_valid),
        .key_read_index  (key_job_read_index),
        .key_read_return (key_job_read_return),
        .key_read_data   (key_read_data[127:0]),
        .t0_write_valid  (t0_write_valid),
        .t0_write_grant  (t0_write_grant),
        .t0_write_slot   (t0_write_slot),
        .t0_write_gen    (t0_write_gen),
        .t0_write_data   (t0_write_data),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_kind        (job_kind),
        .job_key         (job_key),
        .job_block       (job_block),
        .job_id          (job_id),
        .job_abort       (job_abort),
        .done_valid      (job_done_valid),
        .done_id         (job_done_id),
        .done_data       (job_done_data)
    );

    xts_tweak u_tweak (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .pkt_clk   (clk_pkt),
        .pkt_rst_n (pkt_rst_n),
        .job_valid (job_valid),
        .job_kind  (job_kind),
        .job_key   (job_key),
        .job_block (job_block),
        .job_id    (job_id),
        .job_abort (job_abort),
        .job_ready (job_ready),
        .done_valid(job_done_valid),
        .done_id   (job_done_id),
        .done_data (job_done_data)
    );

    // Hold keys and slot words
    xts_key_table u_key_table (
        .clk_pkt       (clk_pkt),
        .pkt_rst_n     (pkt_rst_n),
        .write_valid   (key_write_valid),
        .write_index   (key_write_index),
        .write_word    (key_write_word),
        .job_valid     (key_job_read_valid),
        .job_index     (key_job_read_index),
        .job_return    (key_job_read_return),
        .context_valid (key_context_valid),
        .context_grant (key_context_grant),
        .context_index (key_context_index),
        .context_return(key_context_return),
        .read_data     (key_read_data)
    );

    xts_slot_table #(
        .NUM_SLOTS(N)
    ) u_slot_table (
        .clk_pkt       (clk_pkt),
        .pkt_rst_n     (pkt_rst_n),
        .slot_gen      (slot_gen),
        .t0_valid      (t0_write_valid),
        .t0_grant      (t0_write_grant),
        .t0_slot       (t0_write_slot),
        .t0_gen        (t0_write_gen),
        .t0_data       (t0_write_data),
        .alloc_valid   (table_alloc_valid),
        .alloc_grant   (table_alloc_grant),
        .alloc_slot    (table_alloc_slot),
        .alloc_word    (table_alloc_word),
        .guard_valid   (table_guard_valid),
        .guard_grant   (table_guard_grant),
        .guard_slot    (table_guard_slot),
        .guard_gen     (table_guard_gen),
        .guard         (table_guard),
        .history_valid (table_history_valid),
        .history_grant (table_history_grant),
        .history_slot  (table_history_slot),
        .history_return(table_history_return),
        .record_valid  (table_record_valid),
        .record_grant  (table_record_grant),
        .record_slot   (table_record_slot),
        .record_return (table_record_return),
        .context_valid (table_context_valid),
        .context_grant (table_context_grant),
        .context_slot  (table_context_slot),
        .context_return(table_context_return),
        .read_data     (table_read_data)
    );

    // Cut payload into granules
    xts_aligner u_aligner (
        .clk_pkt      (clk_pkt),
        .pkt_rst_n    (pkt_rst_n),
        .scan_en      (scan_en),
        .align_valid  (align_valid),
        .align_ready  (align_ready),
        .align_drop   (align_drop),
        .align_last   (align_last),
        .align_slot   (align_slot),
        .align_gen    (align_gen),
        .align_data   (align_data),
        .align_mask   (align_mask),
        .align_rotate (align_rotate),
        .align_granule(align_granule),
        .row_valid    (row_valid),
        .row_ready    (row_ready),
        .row_slot     (row_slot),
        .row_gen      (row_gen),
        .row_granule  (row_granule),
        .row_data     (row_data),
        .part_valid   (part_valid),
        .part_ready   (part_ready),
        .part_slot    (part_slot),
        .part_gen     (part_gen),
        .part_granule (part_granule),
        .part_data    (part_data),
        .part_mask    (part_mask),
        .busy         (align_busy)
    );

    xts_fragment_buffer #(
        .NUM_SLOTS(N)
    ) u_fragment_buffer (
        .clk_pkt     (clk_pkt),
        .pkt_rst_n   (pkt_rst_n),
        .scan_en     (scan_en),
        .slot_open   (slot_open),
        .slot_gen    (slot_gen),
        .part_valid  (part_valid),
        .part_ready  (part_ready),
        .part_slot   (part_slot),
        .part_gen    (part_gen),
        .part_granule(part_granule),
        .part_data   (part_data),
        .part_mask   (part_mask),
        .row_valid   (row_valid),
        .row_slot    (row_slot),
        .row_gen     (row_gen),
        .row_granule (row_granule),
        .done_valid  (merged_valid),
        .done_ready  (merged_ready),
        .done_slot   (merged_slot),
        .done_gen    (merged_gen),
        .done_granule(merged_granule),
        .done_data   (merged_data)
    );

    xts_granule_queue u_granule_queue (
        .clk_pkt       (clk_pkt),
        .pkt_rst_n     (pkt_rst_n),
        .scan_en       (scan_en),
        .row_valid     (row_valid),
        .row_ready     (row_ready),
        .row_slot      (row_slot),
        .row_gen       (row_gen),
        .row_granule   (row_granule),
        .row_data      (row_data),
        .single_valid  (merged_valid),
        .single_ready  (merged_ready),
        .single_slot   (merged_slot),
        .single_gen    (merged_gen),
        .single_granule(merged_granule),
        .single_data   (merged_data),
        .head_valid    (head_valid),
        .head_take     (head_take),
        .head_slot     (head_slot),
        .head_gen      (head_gen),
        .head_granule  (head_granule),
        .head_data     (head_data),
        .next_valid    (next_valid),
        .next_slot     (next_slot),
        .next_gen      (next_gen),
        .empty         (queue_empty)
    );

    // Send granules to the lanes
    xts_dispatcher #(
        .NUM_SLOTS(N),
        .LANES    (LANES)
    ) u_dispatcher (
        .clk_pkt        (clk_pkt),
        .pkt_rst_n      (pkt_rst_n),
        .scan_en        (scan_en),
        .slot_open      (slot_open),
        .slot_gen       (slot_gen),
        .slot_key       (slot_key),
        .t0_ready       (t0_ready),
        .head_valid     (head_valid),
        .head_take      (head_take),
        .head_slot      (head_slot),
        .head_gen       (head_gen),
        .head_granule   (head_granule),
        .head_data      (head_data),
        .next_valid     (next_valid),
        .next_slot      (next_slot),
        .next_gen       (next_gen),
        .t0_read_valid  (table_context_valid),
        .t0_read_grant  (table_context_grant),
        .t0_read_slot   (table_context_slot),
        .t0_read_return (table_context_return),
        .t0_read_data   (table_read_data[127:0]),
        .key_read_valid (key_context_valid),
        .key_read_grant (key_context_grant),
        .key_read_index (key_context_index),
        .key_read_return(key_context_return),
        .key_read_data  (key_read_data[255:128]),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_first       (in_first),
        .in_data        (in_data),
        .in_slot        (in_slot),
        .in_gen         (in_gen),
        .in_granule     (in_granule),
        .free_valid     (free_valid),
        .free_slot      (free_slot),
        .ports_idle     (ports_idle),
        .sent_count     (sent_count)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        xts_lane u_lane (
            .clk_core   (clk_core),
            .clk_pkt    (clk_pkt),
            .rst_core_n (lane_core_rst_n[l]),
            .rst_pkt_n  (pkt_rst_n),
            .test_mode  (test_mode),
            .scan_en    (scan_en),
            .scan_in    (scan_in[2*l +: 2]),
            .scan_out   (scan_out[2*l +: 2]),
            .in_valid   (in_valid[l]),
            .in_first   (in_first[l]),
            .in_data    (in_data[128*l +: 128]),
            .in_slot    (in_slot[6*l +: 6]),
            .in_gen     (in_gen[2*l +: 2]),
            .in_granule (in_granule[5*l +: 5]),
            .in_ready   (in_ready[l]),
            .out_valid  (out_valid[l]),
            .out_data   (out_data[128*l +: 128]),
            .out_crc    (out_crc[16*l +: 16]),
            .out_slot   (out_slot[6*l +: 6]),
            .out_gen    (out_gen[2*l +: 2]),
            .out_granule(out_granule[5*l +: 5]),
            .out_ready  (out_ready[l])
        );
    end

    // Accept first copies
    xts_coverage #(
        .NUM_SLOTS(N),
        .LANES    (LANES)
    ) u_coverage (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .pkt_edge_next(pkt_edge_next),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_crc      (out_crc),
        .out_slot     (out_slot),
        .out_gen      (out_gen),
        .out_granule  (out_granule),
        .free_valid   (free_valid),
        .free_slot    (free_slot),
        .push         (push),
        .push_room    (push_room),
        .push_valid   (push_valid),
        .push_slot    (push_slot),
        .push_gen     (push_gen),
        .push_granule (push_granule),
        .push_data    (push_data),
        .push_marker  (push_marker),
        .push_crc     (push_crc),
        .sent_count   (sent_count),
        .quiet        (lanes_quiet)
    );

    xts_retire_fifo #(
        .NUM_SLOTS(N)
    ) u_retire_fifo (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .clk_pkt       (clk_pkt),
        .pkt_rst_n     (pkt_rst_n),
        .scan_en       (scan_en),
        .push          (push),
        .push_room     (push_room),
        .push_valid    (push_valid),
        .push_slot     (push_slot),
        .push_gen      (push_gen),
        .push_granule  (push_granule),
        .push_data     (push_data),
        .push_marker   (push_marker),
        .push_crc      (push_crc),
        .slot_open     (slot_open),
        .slot_gen      (slot_gen),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_slot       (wr_slot),
        .wr_granule    (wr_granule),
        .wr_data       (wr_data),
        .complete_valid(complete_valid),
        .complete_slot (complete_slot),
        .complete_crc  (complete_crc),
        .empty         (retire_empty)
    );

    // Order ready sectors
    xts_ready_records #(
        .NUM_SLOTS(N)
    ) u_ready_records (
        .clk_pkt       (clk_pkt),
        .pkt_rst_n     (pkt_rst_n),
        .scan_en       (scan_en),
        .event_valid   (event_valid),
        .event_ready   (event_ready),
        .event_slot    (event_slot),
        .event_status  (event_status),
        .complete_valid(complete_valid),
        .complete_slot (complete_slot),
        .complete_crc  (complete_crc),
        .table_valid   (table_record_valid),
        .table_grant   (table_record_grant),
        .table_slot    (table_record_slot),
        .table_return  (table_record_return),
        .table_guard   (table_read_data[231:216]),
        .table_tag     (table_read_data[215:200]),
        .table_lba     (table_read_data[191:128]),
        .ready_valid   (ready_valid),
        .ready_ready   (ready_ready),
        .ready_slot    (ready_slot),
        .ready_status  (ready_status),
        .ready_tag     (ready_tag),
        .ready_lba     (ready_lba)
    );

    // Stage, release and free
    xts_release #(
        .NUM_SLOTS(N)
    ) u_release (
        .clk_pkt     (clk_pkt),
        .clk_dma     (clk_dma),
        .pkt_rst_n   (pkt_rst_n),
        .dma_rst_n   (dma_rst_n),
        .scan_en     (scan_en),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_slot     (wr_slot),
        .wr_granule  (wr_granule),
        .wr_data     (wr_data),
        .ready_valid (ready_valid),
        .ready_ready (ready_ready),
        .ready_slot  (ready_slot),
        .ready_status(ready_status),
        .ready_tag   (ready_tag),
        .ready_lba   (ready_lba),
        .free_valid  (free_valid),
        .free_slot   (free_slot),
        .dma_stall   (dma_stall),
        .dma_valid   (dma_valid),
        .dma_data    (dma_data),
        .dma_first   (dma_first),
        .dma_last    (dma_last),
        .dma_tag     (dma_tag),
        .dma_lba     (dma_lba),
        .dma_status  (dma_status),
        .dma_ready   (dma_ready)
    );

endmodule
