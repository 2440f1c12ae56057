`default_nettype none

module pcg #(
    parameter LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ref_clk,
    input  wire         ref_rst_n,
    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out,

    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [63:0]  m_axi_araddr,
    output wire [3:0]   m_axi_arid,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [511:0] m_axi_rdata,
    input  wire [3:0]   m_axi_rid,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    output wire         iommu_req_valid,
    input  wire         iommu_req_ready,
    output wire [63:0]  iommu_req_data,
    input  wire         iommu_rsp_valid,
    output wire         iommu_rsp_ready,
    input  wire [63:0]  iommu_rsp_data,

    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [511:0] desc_data,
    input  wire         desc_credit_valid,
    input  wire [15:0]  desc_credit_data,
    output wire         db_valid,
    input  wire         db_ready,
    output wire [63:0]  db_data,

    input  wire         cfg_in_valid,
    output wire         cfg_in_ready,
    input  wire [31:0]  cfg_in_data,
    input  wire         cfg_in_last,
    output wire         cfg_out_valid,
    input  wire         cfg_out_ready,
    output wire [31:0]  cfg_out_data,
    output wire         cfg_out_last
);

    // chains are stitched after placement
    assign scan_out = 17'd0;

    // resets
    wire reset_n;
    wire ref_reset_n;

    sync_reset u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset_n       (reset_n)
    );

    sync_reset u_ref_reset (
        .clk           (ref_clk),
        .async_reset_n (ref_rst_n),
        .reset_n       (ref_reset_n)
    );

    // configuration outputs
    wire         ctrl_enable;
    wire         ctrl_drain;
    wire         invalidate;
    wire [63:0]  ring_base;
    wire [4:0]   ring_shift;
    wire [63:0]  index_base;
    wire [7:0]   poll_interval;
    wire [7:0]   db_threshold;
    wire [15:0]  db_timeout;
    wire [255:0] active;
    wire [377:0] byte_map;

    // status
    wire idle;
    wire sweep_busy;
    wire iommu_fault_event;
    wire credit_overflow_event;
    wire axi_error_event;

    // context access
    wire         ctx_req_valid;
    wire         ctx_req_ready;
    wire         ctx_req_write;
    wire [7:0]   ctx_req_queue;
    wire [63:0]  ctx_req_wdata;
    wire         ctx_rsp_valid;
    wire [63:0]  ctx_rsp_rdata;

    // template access
    wire         tpl_req_valid;
    wire         tpl_req_ready;
    wire         tpl_req_write;
    wire [7:0]   tpl_req_queue;
    wire [511:0] tpl_req_wdata;
    wire         tpl_rsp_valid;
    wire [511:0] tpl_rsp_rdata;

    // credit and index returns
    wire        credit_valid;
    wire [7:0]  credit_queue;
    wire [7:0]  credit_count;
    wire        index_valid;
    wire [7:0]  index_queue;
    wire [15:0] index_value;

    // fetch and index read issue
    wire        fetch_valid;
    wire        fetch_ready;
    wire [7:0]  fetch_queue;
    wire [15:0] fetch_index;
    wire [3:0]  fetch_count;
    wire [3:0]  fetch_ring_log2;
    wire        index_read_valid;
    wire        index_read_ready;
    wire [7:0]  index_read_queue;

    // staging
    wire [7:0]   free_slots;
    wire [6:0]   alloc_slot;
    wire         beat_valid;
    wire         beat_ready;
    wire [511:0] beat_data;
    wire [1:0]   beat_take;
    wire [6:0]   beat_slot0;
    wire [6:0]   beat_slot1;
    wire [7:0]   beat_queue;

    // dispatch
    wire         disp_valid;
    wire         disp_ready;
    wire [7:0]   disp_queue;
    wire [255:0] disp_request;

    // template lookup
    wire         tpl_lookup_valid;
    wire [7:0]   tpl_lookup_queue;
    wire         tpl_lookup_ready;
    wire [511:0] tpl_data;

    // translation misses and fills
    wire        miss_valid;
    wire        miss_ready;
    wire [63:0] miss_data;
    wire        fill_valid;
    wire [63:0] fill_data;

    // lookup results to the lanes
    wire         xl_valid;
    wire [7:0]   xl_queue;
    wire [255:0] xl_request;
    wire [47:0]  xl_bus_addr;
    wire [7:0]   xl_status;

    // lanes
    wire [LANES-1:0]     lane_load;
    wire [LANES-1:0]     lane_ready_for_load;
    wire [LANES-1:0]     lane_release;
    wire [LANES-1:0]     lane_valid;
    wire [LANES-1:0]     lane_ready;
    wire [512*LANES-1:0] lane_data;
    wire [8*LANES-1:0]   lane_queue;

    // doorbell counting
    wire       sent_valid;
    wire [7:0] sent_queue;
    wire       count_ready;
    wire       tick;

    // busy flags
    wire poller_busy;
    wire read_busy;
    wire staging_busy;
    wire translation_busy;
    wire link_busy;

    // the link's busy also covers descriptors held in the lanes
    assign idle = ~(poller_busy | read_busy | staging_busy | translation_busy | link_busy);

    cfg_decoder u_cfg_decoder (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .cfg_in_valid          (cfg_in_valid),
        .cfg_in_ready          (cfg_in_ready),
        .cfg_in_data           (cfg_in_data),
        .cfg_in_last           (cfg_in_last),
        .cfg_out_valid         (cfg_out_valid),
        .cfg_out_ready         (cfg_out_ready),
        .cfg_out_data          (cfg_out_data),
        .cfg_out_last          (cfg_out_last),
        .ctrl_enable           (ctrl_enable),
        .ctrl_drain            (ctrl_drain),
        .invalidate            (invalidate),
        .ring_base             (ring_base),
        .ring_shift            (ring_shift),
        .index_base            (index_base),
        .poll_interval         (poll_interval),
        .db_threshold          (db_threshold),
        .db_timeout            (db_timeout),
        .active                (active),
        .byte_map              (byte_map),
        .idle                  (idle),
        .sweep_busy            (sweep_busy),
        .iommu_fault_event     (iommu_fault_event),
        .credit_overflow_event (credit_overflow_event),
        .axi_error_event       (axi_error_event),
        .ctx_req_valid         (ctx_req_valid),
        .ctx_req_ready         (ctx_req_ready),
        .ctx_req_write         (ctx_req_write),
        .ctx_req_queue         (ctx_req_queue),
        .ctx_req_wdata         (ctx_req_wdata),
        .ctx_rsp_valid         (ctx_rsp_valid),
        .ctx_rsp_rdata         (ctx_rsp_rdata),
        .tpl_req_valid         (tpl_req_valid),
        .tpl_req_ready         (tpl_req_ready),
        .tpl_req_write         (tpl_req_write),
        .tpl_req_queue         (tpl_req_queue),
        .tpl_req_wdata         (tpl_req_wdata),
        .tpl_rsp_valid         (tpl_rsp_valid),
        .tpl_rsp_rdata         (tpl_rsp_rdata)
    );

    queue_poller u_queue_poller (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .ctrl_enable           (ctrl_enable),
        .ctrl_drain            (ctrl_drain),
        .active                (active),
        .poll_interval         (poll_interval),
        .ring_base             (ring_base[11:5]),
        .ring_shift            (ring_shift),
        .ctx_req_valid         (ctx_req_valid),
        .ctx_req_ready         (ctx_req_ready),
        .ctx_req_write         (ctx_req_write),
        .ctx_req_queue         (ctx_req_queue),
        .ctx_req_wdata         (ctx_req_wdata),
        .ctx_rsp_valid         (ctx_rsp_valid),
        .ctx_rsp_rdata         (ctx_rsp_rdata),
        .credit_valid          (credit_valid),
        .credit_queue          (credit_queue),
        .credit_count          (credit_count),
        .index_valid           (index_valid),
        .index_queue           (index_queue),
        .index_value           (index_value),
        .fetch_valid           (fetch_valid),
        .fetch_ready           (fetch_ready),
        .fetch_queue           (fetch_queue),
        .fetch_index           (fetch_index),
        .fetch_count           (fetch_count),
        .fetch_ring_log2       (fetch_ring_log2),
        .free_slots            (free_slots),
        .index_read_valid      (index_read_valid),
        .index_read_ready      (index_read_ready),
        .index_read_queue      (index_read_queue),
        .credit_overflow_event (credit_overflow_event),
        .busy                  (poller_busy)
    );

    axi_read_master u_axi_read_master (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .m_axi_arvalid    (m_axi_arvalid),
        .m_axi_arready    (m_axi_arready),
        .m_axi_araddr     (m_axi_araddr),
        .m_axi_arid       (m_axi_arid),
        .m_axi_arlen      (m_axi_arlen),
        .m_axi_arsize     (m_axi_arsize),
        .m_axi_arburst    (m_axi_arburst),
        .m_axi_rvalid     (m_axi_rvalid),
        .m_axi_rready     (m_axi_rready),
        .m_axi_rdata      (m_axi_rdata),
        .m_axi_rid        (m_axi_rid),
        .m_axi_rresp      (m_axi_rresp),
        .m_axi_rlast      (m_axi_rlast),
        .ring_base        (ring_base),
        .ring_shift       (ring_shift),
        .index_base       (index_base),
        .fetch_valid      (fetch_valid),
        .fetch_ready      (fetch_ready),
        .fetch_queue      (fetch_queue),
        .fetch_index      (fetch_index),
        .fetch_count      (fetch_count),
        .fetch_ring_log2  (fetch_ring_log2),
        .index_read_valid (index_read_valid),
        .index_read_ready (index_read_ready),
        .index_read_queue (index_read_queue),
        .alloc_slot       (alloc_slot),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_take        (beat_take),
        .beat_slot0       (beat_slot0),
        .beat_slot1       (beat_slot1),
        .beat_queue       (beat_queue),
        .index_valid      (index_valid),
        .index_queue      (index_queue),
        .index_value      (index_value),
        .axi_error_event  (axi_error_event),
        .busy             (read_busy)
    );

    staging_buffer u_staging_buffer (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .alloc_valid  (fetch_valid & fetch_ready),
        .alloc_count  (fetch_count),
        .alloc_slot   (alloc_slot),
        .free_slots   (free_slots),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_take    (beat_take),
        .beat_slot0   (beat_slot0),
        .beat_slot1   (beat_slot1),
        .beat_queue   (beat_queue),
        .disp_valid   (disp_valid),
        .disp_ready   (disp_ready),
        .disp_queue   (disp_queue),
        .disp_request (disp_request),
        .busy         (staging_busy)
    );

    translation_cache #(
        .LANES (LANES)
    ) u_translation_cache (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .disp_valid        (disp_valid),
        .disp_ready        (disp_ready),
        .disp_queue        (disp_queue),
        .disp_request      (disp_request),
        .invalidate        (invalidate),
        .sweep_busy        (sweep_busy),
        .tpl_lookup_valid  (tpl_lookup_valid),
        .tpl_lookup_queue  (tpl_lookup_queue),
        .tpl_lookup_ready  (tpl_lookup_ready),
        .miss_valid        (miss_valid),
        .miss_ready        (miss_ready),
        .miss_data         (miss_data),
        .fill_valid        (fill_valid),
        .fill_data         (fill_data),
        .xl_valid          (xl_valid),
        .xl_queue          (xl_queue),
        .xl_request        (xl_request),
        .xl_bus_addr       (xl_bus_addr),
        .xl_status         (xl_status),
        .lane_release      (lane_release),
        .iommu_fault_event (iommu_fault_event),
        .busy              (translation_busy)
    );

    iommu_port u_iommu_port (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .miss_valid      (miss_valid),
        .miss_ready      (miss_ready),
        .miss_data       (miss_data),
        .fill_valid      (fill_valid),
        .fill_data       (fill_data),
        .iommu_req_valid (iommu_req_valid),
        .iommu_req_ready (iommu_req_ready),
        .iommu_req_data  (iommu_req_data),
        .iommu_rsp_valid (iommu_rsp_valid),
        .iommu_rsp_ready (iommu_rsp_ready),
        .iommu_rsp_data  (iommu_rsp_data)
    );

    template_store u_template_store (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .tpl_lookup_valid (tpl_lookup_valid),
        .tpl_lookup_queue (tpl_lookup_queue),
        .tpl_lookup_ready (tpl_lookup_ready),
        .tpl_data         (tpl_data),
        .tpl_req_valid    (tpl_req_valid),
        .tpl_req_ready    (tpl_req_ready),
        .tpl_req_write    (tpl_req_write),
        .tpl_req_queue    (tpl_req_queue),
        .tpl_req_wdata    (tpl_req_wdata),
        .tpl_rsp_valid    (tpl_rsp_valid),
        .tpl_rsp_rdata    (tpl_rsp_rdata)
    );

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            expander_lane u_expander_lane (
                .clk             (clk),
                .reset_n         (reset_n),
                .scan_en         (scan_en),
                .load            (lane_load[k]),
                .in_valid        (xl_valid),
                .in_queue        (xl_queue),
                .in_request      (xl_request),
                .in_bus_addr     (xl_bus_addr),
                .in_status       (xl_status),
                .in_template     (tpl_data),
                .byte_map        (byte_map),
                .out_valid       (lane_valid[k]),
                .out_ready       (lane_ready[k]),
                .out_data        (lane_data[512*k+511:512*k]),
                .out_queue       (lane_queue[8*k+7:8*k]),
                .operand_release (lane_release[k]),
                .ready_for_load  (lane_ready_for_load[k])
            );
        end
    endgenerate

    descriptor_link #(
        .LANES (LANES)
    ) u_descriptor_link (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .lane_load           (lane_load),
        .lane_ready_for_load (lane_ready_for_load),
        .xl_valid            (xl_valid),
        .lane_valid          (lane_valid),
        .lane_ready          (lane_ready),
        .lane_data           (lane_data),
        .lane_queue          (lane_queue),
        .desc_valid          (desc_valid),
        .desc_ready          (desc_ready),
        .desc_data           (desc_data),
        .desc_credit_valid   (desc_credit_valid),
        .desc_credit_data    (desc_credit_data),
        .credit_valid        (credit_valid),
        .credit_queue        (credit_queue),
        .credit_count        (credit_count),
        .sent_valid          (sent_valid),
        .sent_queue          (sent_queue),
        .count_ready         (count_ready),
        .busy                (link_busy)
    );

    doorbell_batcher u_doorbell_batcher (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .sent_valid   (sent_valid),
        .sent_queue   (sent_queue),
        .count_ready  (count_ready),
        .tick         (tick),
        .db_threshold (db_threshold),
        .db_timeout   (db_timeout),
        .db_valid     (db_valid),
        .db_ready     (db_ready),
        .db_data      (db_data)
    );

    batch_timer u_batch_timer (
        .ref_clk     (ref_clk),
        .ref_reset_n (ref_reset_n),
        .clk         (clk),
        .reset_n     (reset_n),
        .tick        (tick)
    );

endmodule

`default_nettype wire
