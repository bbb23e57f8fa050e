// ============================================================================
// tca_core.sv: tracking core, all units below the pad ring
// ============================================================================

module tca_core #(
    parameter int LANES = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       smp_clk,
    input  logic [2:0] smp_a_i,
    input  logic [2:0] smp_a_q,
    input  logic [2:0] smp_b_i,
    input  logic [2:0] smp_b_q,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       spi_miso_en,
    output logic       mp_clk,
    output logic [7:0] mp_data,
    output logic       mp_valid,
    output logic       mp_epoch,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    localparam int CHANNELS = 3 * LANES;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst_chip_n;
    logic rst_core_n;
    logic rst_fifo_n;
    logic rst_smp_n;
    logic core_reset;
    logic sample_reset;
    logic core_reset_live;
    logic sample_reset_live;

    // Soft reset bits are scan flops: test mode keeps them off the resets so
    // that shifting a chain never resets part of it
    assign core_reset_live   = core_reset & ~test_mode;
    assign sample_reset_live = sample_reset & ~test_mode;

    tca_reset_sync u_rst_chip (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_chip_n)
    );

    tca_reset_sync u_rst_core (
        .clk       (clk),
        .arst_n    (rst_chip_n & ~core_reset_live),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    tca_reset_sync u_rst_fifo (
        .clk       (clk),
        .arst_n    (rst_chip_n & ~sample_reset_live),
        .test_mode (test_mode),
        .rst_n_out (rst_fifo_n)
    );

    tca_reset_sync u_rst_smp (
        .clk       (smp_clk),
        .arst_n    (rst_chip_n & ~sample_reset_live),
        .test_mode (test_mode),
        .rst_n_out (rst_smp_n)
    );

    // Unit resets
    // Each unit has its own release stage, placed among its flops, so that
    // recovery and removal stay local and the central synchronizers drive
    // only these stages. The sample crossing keeps rst_fifo_n and rst_smp_n,
    // and the lane stages are in g_lane.
    logic rst_timebase_n;
    logic rst_spi_n;
    logic rst_regs_n;
    logic rst_engine_n;
    logic rst_formatter_n;
    logic rst_formatter_cfg_n;

    tca_reset_sync u_rst_timebase (
        .clk       (clk),
        .arst_n    (rst_chip_n),
        .test_mode (test_mode),
        .rst_n_out (rst_timebase_n)
    );

    tca_reset_sync u_rst_spi (
        .clk       (clk),
        .arst_n    (rst_chip_n),
        .test_mode (test_mode),
        .rst_n_out (rst_spi_n)
    );

    tca_reset_sync u_rst_regs (
        .clk       (clk),
        .arst_n    (rst_chip_n),
        .test_mode (test_mode),
        .rst_n_out (rst_regs_n)
    );

    tca_reset_sync u_rst_engine (
        .clk       (clk),
        .arst_n    (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_engine_n)
    );

    tca_reset_sync u_rst_formatter (
        .clk       (clk),
        .arst_n    (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_formatter_n)
    );

    tca_reset_sync u_rst_formatter_cfg (
        .clk       (clk),
        .arst_n    (rst_chip_n),
        .test_mode (test_mode),
        .rst_n_out (rst_formatter_cfg_n)
    );

    // ------------------------------------------------------------------------
    // Time base and sample crossing
    // ------------------------------------------------------------------------

    logic        read_slot;
    logic        resume_slot;
    logic        mp_phase;
    logic [31:0] epoch_length;
    logic        smp_valid;
    logic [11:0] smp_data;
    logic        smp_lost;
    logic [31:0] sample_count;
    logic        epoch_end;
    logic        fifo_underflow;
    logic        fifo_overflow;
    logic        fifo_prime;
    logic        fifo_primed;

    tca_timebase #(
        .LANES (LANES)
    ) u_timebase (
        .clk          (clk),
        .rst_n        (rst_timebase_n),
        .epoch_length (epoch_length),
        .read_slot    (read_slot),
        .resume_slot  (resume_slot),
        .mp_phase     (mp_phase),
        .sample_count (sample_count),
        .epoch_end    (epoch_end)
    );

    tca_sample_cdc u_sample_cdc (
        .smp_clk     (smp_clk),
        .smp_rst_n   (rst_smp_n),
        .smp_a_i     (smp_a_i),
        .smp_a_q     (smp_a_q),
        .smp_b_i     (smp_b_i),
        .smp_b_q     (smp_b_q),
        .clk         (clk),
        .rst_n       (rst_fifo_n),
        .scan_en     (scan_en),
        .read_slot   (read_slot),
        .resume_slot (resume_slot),
        .smp_valid   (smp_valid),
        .smp_data    (smp_data),
        .smp_lost    (smp_lost),
        .underflow   (fifo_underflow),
        .overflow    (fifo_overflow),
        .prime       (fifo_prime),
        .primed      (fifo_primed)
    );

    // ------------------------------------------------------------------------
    // SPI and register file
    // ------------------------------------------------------------------------

    logic        req_valid;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        rsp_valid;
    logic [31:0] rsp_rdata;

    tca_spi u_spi (
        .clk        (clk),
        .rst_n      (rst_spi_n),
        .test_mode  (test_mode),
        .spi_sclk   (spi_sclk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .spi_miso_en(spi_miso_en),
        .req_valid  (req_valid),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .rsp_valid  (rsp_valid),
        .rsp_rdata  (rsp_rdata)
    );

    logic                  cfg_wr;
    logic                  cfg_rd;
    logic [15:0]           cfg_addr;
    logic [31:0]           cfg_wdata;
    logic [LANES*32-1:0]   cfg_rdata_lanes;
    logic [4:0]            acc_shift;
    logic [4:0]            search_shift;
    logic [4:0]            energy_shift;
    logic [15:0]           gain_kp;
    logic [15:0]           gain_ki;
    logic [15:0]           gain_kf;
    logic [15:0]           gain_kd;
    logic [15:0]           code_aid;
    logic [15:0]           lock_threshold;
    logic                  bist_start;
    logic                  bist_active;
    logic [LANES:0]        bist_busy;
    logic [2*LANES+1:0]    bist_fail;
    logic [2*CHANNELS-1:0] chan_state;
    logic [LANES-1:0]      search_busy;
    logic                  streaming;

    tca_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk            (clk),
        .rst_n          (rst_regs_n),
        .scan_en        (scan_en),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .rsp_valid      (rsp_valid),
        .rsp_rdata      (rsp_rdata),
        .cfg_wr         (cfg_wr),
        .cfg_rd         (cfg_rd),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata_lanes(cfg_rdata_lanes),
        .core_reset     (core_reset),
        .sample_reset   (sample_reset),
        .fifo_underflow (fifo_underflow),
        .fifo_overflow  (fifo_overflow),
        .fifo_prime     (fifo_prime),
        .fifo_primed    (fifo_primed),
        .streaming      (streaming),
        .epoch_length   (epoch_length),
        .sample_count   (sample_count),
        .gain_kp        (gain_kp),
        .gain_ki        (gain_ki),
        .gain_kf        (gain_kf),
        .gain_kd        (gain_kd),
        .code_aid       (code_aid),
        .acc_shift      (acc_shift),
        .search_shift   (search_shift),
        .energy_shift   (energy_shift),
        .lock_threshold (lock_threshold),
        .chan_state     (chan_state),
        .search_busy    (search_busy),
        .bist_start     (bist_start),
        .bist_active    (bist_active),
        .bist_busy      (bist_busy),
        .bist_fail      (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0]      dump_valid;
    logic [LANES-1:0]      dump_ready;
    logic [LANES*4-1:0]    dump_channel;
    logic [LANES-1:0]      dump_gen;
    logic [LANES-1:0]      dump_pilot_valid;
    logic [LANES*128-1:0]  dump_data;
    logic [LANES-1:0]      start_valid;
    logic [LANES*4-1:0]    start_channel;
    logic [LANES-1:0]      start_gen;
    logic [LANES*32-1:0]   start_carrier;
    logic [LANES*31-1:0]   start_code;
    logic [LANES*21-1:0]   start_loop_init;
    logic                  wb_valid;
    logic [3:0]            wb_channel;
    logic                  wb_gen;
    logic [31:0]           wb_carrier;
    logic [30:0]           wb_code;
    logic [CHANNELS-1:0]   chan_lock;
    logic [CHANNELS-1:0]   chan_bit;
    logic                  rec_rd;
    logic [1:0]            rec_channel;
    logic [2:0]            rec_word;
    logic [LANES*32-1:0]   rec_rdata;

    // The lanes stand at the core's corners, far from the register file, so
    // the configuration bus is registered once on its way to them
    logic        lane_cfg_wr;
    logic        lane_cfg_rd;
    logic [15:0] lane_cfg_addr;
    logic [31:0] lane_cfg_wdata;

    always_ff @(posedge clk or negedge rst_regs_n) begin
        if (!rst_regs_n) begin
            lane_cfg_wr    <= 1'b0;
            lane_cfg_rd    <= 1'b0;
            lane_cfg_addr  <= 16'd0;
            lane_cfg_wdata <= 32'd0;
        end else begin
            lane_cfg_wr    <= cfg_wr;
            lane_cfg_rd    <= cfg_rd;
            lane_cfg_addr  <= cfg_addr;
            lane_cfg_wdata <= cfg_wdata;
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic rst_lane_n;
        logic rst_lane_cfg_n;

        tca_reset_sync u_rst_lane (
            .clk       (clk),
            .arst_n    (rst_core_n),
            .test_mode (test_mode),
            .rst_n_out (rst_lane_n)
        );

        tca_reset_sync u_rst_lane_cfg (
            .clk       (clk),
            .arst_n    (rst_chip_n),
            .test_mode (test_mode),
            .rst_n_out (rst_lane_cfg_n)
        );

        tca_lane #(
            .LANE (lane)
        ) u_lane (
            .clk              (clk),
            .rst_cfg_n        (rst_lane_cfg_n),
            .rst_n            (rst_lane_n),
            .scan_en          (scan_en),
            .smp_valid        (smp_valid),
            .smp_data         (smp_data),
            .smp_lost         (smp_lost),
            .sample_count     (sample_count),
            .epoch_end        (epoch_end),
            .cfg_wr           (lane_cfg_wr),
            .cfg_rd           (lane_cfg_rd),
            .cfg_addr         (lane_cfg_addr),
            .cfg_wdata        (lane_cfg_wdata),
            .cfg_rdata        (cfg_rdata_lanes[32*lane +: 32]),
            .acc_shift        (acc_shift),
            .search_shift     (search_shift),
            .energy_shift     (energy_shift),
            .bist_active      (bist_active),
            .bist_start       (bist_start),
            .bist_busy        (bist_busy[lane]),
            .bist_fail        (bist_fail[2*lane +: 2]),
            .chan_state       (chan_state[6*lane +: 6]),
            .search_busy      (search_busy[lane]),
            .chan_lock        (chan_lock[3*lane +: 3]),
            .chan_bit         (chan_bit[3*lane +: 3]),
            .dump_valid       (dump_valid[lane]),
            .dump_ready       (dump_ready[lane]),
            .dump_channel     (dump_channel[4*lane +: 4]),
            .dump_gen         (dump_gen[lane]),
            .dump_pilot_valid (dump_pilot_valid[lane]),
            .dump_data        (dump_data[128*lane +: 128]),
            .start_valid      (start_valid[lane]),
            .start_channel    (start_channel[4*lane +: 4]),
            .start_gen        (start_gen[lane]),
            .start_carrier    (start_carrier[32*lane +: 32]),
            .start_code       (start_code[31*lane +: 31]),
            .start_loop_init  (start_loop_init[21*lane +: 21]),
            .wb_valid         (wb_valid),
            .wb_channel       (wb_channel),
            .wb_gen           (wb_gen),
            .wb_carrier       (wb_carrier),
            .wb_code          (wb_code),
            .rec_rd           (rec_rd),
            .rec_channel      (rec_channel),
            .rec_word         (rec_word),
            .rec_rdata        (rec_rdata[32*lane +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Loop engine
    // ------------------------------------------------------------------------

    tca_loop_engine #(
        .LANES (LANES)
    ) u_loop_engine (
        .clk              (clk),
        .rst_n            (rst_engine_n),
        .gain_kp          (gain_kp),
        .gain_ki          (gain_ki),
        .gain_kf          (gain_kf),
        .gain_kd          (gain_kd),
        .code_aid         (code_aid),
        .lock_threshold   (lock_threshold),
        .dump_valid       (dump_valid),
        .dump_ready       (dump_ready),
        .dump_channel     (dump_channel),
        .dump_gen         (dump_gen),
        .dump_pilot_valid (dump_pilot_valid),
        .dump_data        (dump_data),
        .start_valid      (start_valid),
        .start_channel    (start_channel),
        .start_gen        (start_gen),
        .start_carrier    (start_carrier),
        .start_code       (start_code),
        .start_loop_init  (start_loop_init),
        .wb_valid         (wb_valid),
        .wb_channel       (wb_channel),
        .wb_gen           (wb_gen),
        .wb_carrier       (wb_carrier),
        .wb_code          (wb_code),
        .chan_lock        (chan_lock),
        .chan_bit         (chan_bit)
    );

    // ------------------------------------------------------------------------
    // Formatter and record port
    // ------------------------------------------------------------------------

    tca_formatter #(
        .LANES (LANES)
    ) u_formatter (
        .clk          (clk),
        .rst_cfg_n    (rst_formatter_cfg_n),
        .rst_n        (rst_formatter_n),
        .mp_phase     (mp_phase),
        .epoch_end    (epoch_end),
        .bist_active  (bist_active),
        .bist_start   (bist_start),
        .bist_busy    (bist_busy[LANES]),
        .bist_fail    (bist_fail[2*LANES +: 2]),
        .rec_rd       (rec_rd),
        .rec_channel  (rec_channel),
        .rec_word     (rec_word),
        .rec_rdata    (rec_rdata),
        .streaming    (streaming),
        .mp_clk       (mp_clk),
        .mp_data      (mp_data),
        .mp_valid     (mp_valid),
        .mp_epoch     (mp_epoch)
    );

    // Scan chains are stitched after placement; the ports are held here so
    // that the RTL and the netlist share one port list.
    assign scan_out = 4'b0000;

endmodule
