// ============================================================================
// tca_regs.sv: global registers and configuration bus
// ============================================================================

module tca_regs #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   req_valid,
    input  logic                   req_write,
    input  logic [15:0]            req_addr,
    input  logic [31:0]            req_wdata,
    output logic                   rsp_valid,
    output logic [31:0]            rsp_rdata,
    output logic                   cfg_wr,
    output logic                   cfg_rd,
    output logic [15:0]            cfg_addr,
    output logic [31:0]            cfg_wdata,
    input  logic [LANES*32-1:0]    cfg_rdata_lanes,
    output logic                   core_reset,
    output logic                   sample_reset,
    input  logic                   fifo_underflow,
    input  logic                   fifo_overflow,
    input  logic                   fifo_primed,
    input  logic                   fifo_prime,
    input  logic                   streaming,
    output logic [31:0]            epoch_length,
    input  logic [31:0]            sample_count,
    output logic [15:0]            gain_kp,
    output logic [15:0]            gain_ki,
    output logic [15:0]            gain_kf,
    output logic [15:0]            gain_kd,
    output logic [15:0]            code_aid,
    output logic [4:0]             acc_shift,
    output logic [4:0]             search_shift,
    output logic [4:0]             energy_shift,
    output logic [15:0]            lock_threshold,
    input  logic [6*LANES-1:0]     chan_state,
    input  logic [LANES-1:0]       search_busy,
    output logic                   bist_start,
    output logic                   bist_active,
    input  logic [LANES:0]         bist_busy,
    input  logic [2*LANES+1:0]     bist_fail
);

    localparam int          CHANNELS     = 3 * LANES;
    localparam logic [31:0] ID_VALUE     = {24'h7CA000, 8'(LANES)};
    localparam logic [31:0] EPOCH_MIN    = 32'(72 * LANES);
    localparam logic [31:0] EPOCH_RESET  = 32'd40920;

    // ------------------------------------------------------------------------
    // Register offsets (word index)
    // ------------------------------------------------------------------------

    localparam logic [5:0] REG_ID             = 6'h00;
    localparam logic [5:0] REG_CONTROL        = 6'h01;
    localparam logic [5:0] REG_STATUS         = 6'h02;
    localparam logic [5:0] REG_EPOCH_LENGTH   = 6'h03;
    localparam logic [5:0] REG_SAMPLE_COUNT   = 6'h04;
    localparam logic [5:0] REG_PLL_GAINS      = 6'h05;
    localparam logic [5:0] REG_FLL_DLL_GAINS  = 6'h06;
    localparam logic [5:0] REG_CODE_AIDING    = 6'h07;
    localparam logic [5:0] REG_SHIFTS         = 6'h08;
    localparam logic [5:0] REG_LOCK_THRESHOLD = 6'h09;
    localparam logic [5:0] REG_BIST_CONTROL   = 6'h0A;
    localparam logic [5:0] REG_BIST_STATUS    = 6'h0B;
    localparam logic [5:0] REG_CHANNEL_STATE  = 6'h0C;
    localparam logic [5:0] REG_SCRATCH        = 6'h0D;
    localparam logic [5:0] REG_PRIME_COUNT    = 6'h0E;

    logic        global_access;
    logic [5:0]  offset;
    logic        global_write;
    logic        write_control;
    logic        write_status;
    logic        write_epoch;
    logic        write_pll;
    logic        write_fll_dll;
    logic        write_aiding;
    logic        write_shifts;
    logic        write_lock;
    logic        write_bist;
    logic        write_scratch;
    logic [31:0] epoch_request;
    logic [30:0] epoch_clamped;
    logic [30:0] epoch_stored;
    logic [31:0] pll_gains;
    logic [31:0] fll_dll_gains;
    logic [14:0] shifts;
    logic [31:0] scratch;
    logic [31:0] prime_count;
    logic        status_underflow;
    logic        status_overflow;
    logic        channels_quiet;
    logic        bist_request;
    logic        bist_accept;
    logic        bist_running;
    logic        bist_done;
    logic        bist_refused;
    logic [31:0] global_rdata;
    logic [31:0] lanes_rdata;
    logic [2:0]  read_pipe;
    logic        rsp_load;
    logic [31:0] rsp_next;

    // ------------------------------------------------------------------------
    // Configuration bus
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_wr <= 1'b0;
            cfg_rd <= 1'b0;
        end else begin
            cfg_wr <= req_valid && req_write;
            cfg_rd <= req_valid && !req_write;
        end
    end

    // The request fields come from the SPI clock domain and are held there
    // while req_valid is high, so they are captured only on it
    tca_gated_register #(
        .WIDTH (48)
    ) u_cfg_request (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (req_valid),
        .d       ({req_addr, req_wdata}),
        .q       ({cfg_addr, cfg_wdata})
    );

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign global_access = (cfg_addr[15:8] == 8'h00);
    assign offset        = cfg_addr[7:2];
    assign global_write  = cfg_wr && global_access;

    assign write_control = global_write && (offset == REG_CONTROL);
    assign write_status  = global_write && (offset == REG_STATUS);
    assign write_epoch   = global_write && (offset == REG_EPOCH_LENGTH);
    assign write_pll     = global_write && (offset == REG_PLL_GAINS);
    assign write_fll_dll = global_write && (offset == REG_FLL_DLL_GAINS);
    assign write_aiding  = global_write && (offset == REG_CODE_AIDING);
    assign write_shifts  = global_write && (offset == REG_SHIFTS);
    assign write_lock    = global_write && (offset == REG_LOCK_THRESHOLD);
    assign write_bist    = global_write && (offset == REG_BIST_CONTROL);
    assign write_scratch = global_write && (offset == REG_SCRATCH);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    assign epoch_request = {cfg_wdata[31:1], 1'b0};
    assign epoch_clamped = (epoch_request < EPOCH_MIN) ? EPOCH_MIN[31:1] : epoch_request[31:1];

    tca_gated_register #(
        .WIDTH       (31),
        .RESET_VALUE (EPOCH_RESET[31:1])
    ) u_epoch_length (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_epoch),
        .d       (epoch_clamped),
        .q       (epoch_stored)
    );

    assign epoch_length = {epoch_stored, 1'b0};

    tca_gated_register #(
        .WIDTH (32)
    ) u_pll_gains (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_pll),
        .d       (cfg_wdata),
        .q       (pll_gains)
    );

    tca_gated_register #(
        .WIDTH (32)
    ) u_fll_dll_gains (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_fll_dll),
        .d       (cfg_wdata),
        .q       (fll_dll_gains)
    );

    tca_gated_register #(
        .WIDTH (16)
    ) u_code_aiding (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_aiding),
        .d       (cfg_wdata[15:0]),
        .q       (code_aid)
    );

    tca_gated_register #(
        .WIDTH (15)
    ) u_shifts (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_shifts),
        .d       ({cfg_wdata[20:16], cfg_wdata[12:8], cfg_wdata[4:0]}),
        .q       (shifts)
    );

    tca_gated_register #(
        .WIDTH       (16),
        .RESET_VALUE (16'h0800)
    ) u_lock_threshold (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_lock),
        .d       (cfg_wdata[15:0]),
        .q       (lock_threshold)
    );

    tca_gated_register #(
        .WIDTH (32)
    ) u_scratch (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (write_scratch),
        .d       (cfg_wdata),
        .q       (scratch)
    );

    assign gain_kp      = pll_gains[15:0];
    assign gain_ki      = pll_gains[31:16];
    assign gain_kf      = fll_dll_gains[15:0];
    assign gain_kd      = fll_dll_gains[31:16];
    assign acc_shift    = shifts[4:0];
    assign search_shift = shifts[9:5];
    assign energy_shift = shifts[14:10];

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset   <= 1'b0;
            sample_reset <= 1'b0;
        end else if (write_control) begin
            core_reset   <= cfg_wdata[0];
            sample_reset <= cfg_wdata[1];
        end
    end

    // A status event in the cycle of a clearing write is kept
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_underflow <= 1'b0;
            status_overflow  <= 1'b0;
        end else if (sample_reset) begin
            status_underflow <= 1'b0;
            status_overflow  <= 1'b0;
        end else begin
            if (fifo_underflow) begin
                status_underflow <= 1'b1;
            end else if (write_status && cfg_wdata[0]) begin
                status_underflow <= 1'b0;
            end
            if (fifo_overflow) begin
                status_overflow <= 1'b1;
            end else if (write_status && cfg_wdata[1]) begin
                status_overflow <= 1'b0;
            end
        end
    end

    tca_gated_register #(
        .WIDTH (32)
    ) u_prime_count (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (fifo_prime),
        .d       (sample_count),
        .q       (prime_count)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    // A channel is quiet when idle (0) or late (3)
    always_comb begin
        channels_quiet = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
            if (chan_state[2*c] != chan_state[2*c+1]) begin
                channels_quiet = 1'b0;
            end
        end
    end

    // streaming already covers an epoch end in this cycle, so no record
    // stream can start under a run accepted here. The BIST engines sit in
    // the core reset, which ends a run and clears done and the fail bits.
    assign bist_request = write_bist && cfg_wdata[0];
    assign bist_accept  = !bist_active && !streaming && (search_busy == '0) && channels_quiet && !core_reset;
    assign bist_active  = bist_start || (bist_busy != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start   <= 1'b0;
            bist_running <= 1'b0;
            bist_done    <= 1'b0;
            bist_refused <= 1'b0;
        end else begin
            bist_start <= bist_request && bist_accept;
            if (bist_request) begin
                bist_refused <= !bist_accept;
            end
            if (core_reset) begin
                bist_running <= 1'b0;
                bist_done    <= 1'b0;
            end else if (bist_start) begin
                bist_running <= 1'b1;
                bist_done    <= 1'b0;
            end else if (bist_running && !bist_active) begin
                bist_running <= 1'b0;
                bist_done    <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read path
    // ------------------------------------------------------------------------

    // Global registers are sampled in the cfg_rd cycle. The bus reaches the
    // lanes through one register stage, and their words are ORed in three
    // cycles later
    always_comb begin
        global_rdata = 32'd0;
        if (global_access) begin
            case (offset)
                REG_ID:             global_rdata = ID_VALUE;
                REG_CONTROL:        global_rdata = {30'd0, sample_reset, core_reset};
                REG_STATUS:         global_rdata = {28'd0, streaming, fifo_primed, status_overflow, status_underflow};
                REG_EPOCH_LENGTH:   global_rdata = epoch_length;
                REG_SAMPLE_COUNT:   global_rdata = sample_count;
                REG_PLL_GAINS:      global_rdata = pll_gains;
                REG_FLL_DLL_GAINS:  global_rdata = fll_dll_gains;
                REG_CODE_AIDING:    global_rdata = {16'd0, code_aid};
                REG_SHIFTS:         global_rdata = {11'd0, energy_shift, 3'd0, search_shift, 3'd0, acc_shift};
                REG_LOCK_THRESHOLD: global_rdata = {16'd0, lock_threshold};
                REG_BIST_STATUS:    global_rdata = 32'({bist_fail, 13'd0, bist_refused, bist_done, bist_active});
                REG_CHANNEL_STATE:  global_rdata = 32'(chan_state);
                REG_SCRATCH:        global_rdata = scratch;
                REG_PRIME_COUNT:    global_rdata = prime_count;
                default:            global_rdata = 32'd0;
            endcase
        end
    end

    always_comb begin
        lanes_rdata = 32'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            lanes_rdata = lanes_rdata | cfg_rdata_lanes[32*lane +: 32];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe <= 3'b000;
            rsp_valid <= 1'b0;
        end else begin
            read_pipe <= {read_pipe[1:0], cfg_rd};
            rsp_valid <= read_pipe[2];
        end
    end

    // rsp_rdata is held between responses, and the SPI side reads it across
    // clock domains after rsp_valid
    assign rsp_load = cfg_rd || read_pipe[2];
    assign rsp_next = cfg_rd ? global_rdata : (rsp_rdata | lanes_rdata);

    tca_gated_register #(
        .WIDTH (32)
    ) u_rsp_rdata (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (rsp_load),
        .d       (rsp_next),
        .q       (rsp_rdata)
    );

endmodule
