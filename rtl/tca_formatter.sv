// ============================================================================
// tca_formatter.sv: record banks and 8-bit measurement port
// ============================================================================

module tca_formatter #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_cfg_n,
    input  logic                 rst_n,
    input  logic                 mp_phase,
    input  logic                 epoch_end,
    input  logic                 bist_active,
    input  logic                 bist_start,
    output logic                 bist_busy,
    output logic [1:0]           bist_fail,
    output logic                 rec_rd,
    output logic [1:0]           rec_channel,
    output logic [2:0]           rec_word,
    input  logic [LANES*32-1:0]  rec_rdata,
    output logic                 streaming,
    output logic                 mp_clk,
    output logic [7:0]           mp_data,
    output logic                 mp_valid,
    output logic                 mp_epoch
);

    // ------------------------------------------------------------------------
    // Schedule, in cycles after the epoch_end cycle
    // ------------------------------------------------------------------------

    // The first byte is read from its bank at STREAM_START and reaches the
    // falling-edge port registers 3.5 cycles later. The host sees mp_epoch
    // at the mp_clk rising edge 1.5 cycles after that, which is 120 cycles
    // after the clk edge that read the epoch-ending sample from the FIFO.
    localparam int         SNAPSHOT_WAIT = 10;
    localparam int         STREAM_START  = 115;
    localparam int         WRITE_DELAY   = 3;
    localparam int         WORDS         = 24 * LANES;
    localparam logic [7:0] WORDS_END     = 8'(WORDS);
    localparam logic [7:0] WORDS_LAST    = 8'(WORDS - 1);
    localparam logic [7:0] ISSUE_FIRST   = 8'(SNAPSHOT_WAIT);
    localparam logic [7:0] STREAM_SET    = 8'(STREAM_START - 1);

    // Bank reads of the stream fall on one phase of eight, so fill writes
    // skip it and never meet a stream read on the same bank
    localparam logic [2:0] SKIP_PHASE    = 3'((STREAM_START - WRITE_DELAY) % 8);

    logic                timer_on;
    logic [7:0]          timer;
    logic [7:0]          timer_next;
    logic                accept;
    logic                fill_bank;
    logic [7:0]          fill_addr;
    logic [1:0]          fill_local;
    logic [2:0]          fill_lane;
    logic                issue_more;
    logic                issue_next;
    logic                fill_read;
    logic [2:0]          request_lane;
    logic [7:0]          request_addr;
    logic                capture_valid;
    logic [2:0]          capture_lane;
    logic [7:0]          capture_addr;
    logic                write_valid;
    logic [7:0]          write_addr;
    logic [31:0]         write_data;
    logic                stream_on;
    logic                stream_bank;
    logic [2:0]          stream_phase;
    logic [7:0]          stream_addr;
    logic                stream_read;
    logic [1:0]          stream_pipe;
    logic                stream_first;
    logic [31:0]         stream_word;
    logic                port_valid;
    logic                port_epoch;
    logic [31:0]         bank_dout [2];
    logic                bank_men  [2];
    logic                bank_wen  [2];
    logic                bank_ren  [2];
    logic [7:0]          bank_addr [2];
    logic                bist_en;
    logic                bist_men;
    logic                bist_wen;
    logic                bist_ren;
    logic [7:0]          bist_addr;
    logic [31:0]         bist_din;

    // ------------------------------------------------------------------------
    // Epoch timer
    // ------------------------------------------------------------------------

    assign accept     = epoch_end && !bist_active;
    assign timer_on   = (timer != 8'd0);
    assign timer_next = timer + 8'd1;

    // The timer runs once through its range per accepted epoch, which the
    // minimum epoch length leaves room for
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer     <= 8'd0;
            fill_bank <= 1'b0;
        end else if (accept) begin
            timer     <= 8'd1;
            fill_bank <= ~fill_bank;
        end else if (timer_on) begin
            timer <= timer_next;
        end
    end

    assign streaming = timer_on || stream_on || accept;

    // ------------------------------------------------------------------------
    // Bank fill
    // ------------------------------------------------------------------------

    // Record reads run in stream order. Each read returns one word from every
    // lane, and only the current lane's word is kept, so reads need no
    // holding register.
    assign issue_more = fill_read ? (fill_addr != WORDS_LAST) : (fill_addr != WORDS_END);
    assign issue_next = timer_on && (timer_next >= ISSUE_FIRST) && (timer_next[2:0] != SKIP_PHASE) && issue_more;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_read  <= 1'b0;
            fill_addr  <= WORDS_END;
            fill_local <= 2'd0;
            fill_lane  <= 3'd0;
        end else if (accept) begin
            fill_read  <= 1'b0;
            fill_addr  <= 8'd0;
            fill_local <= 2'd0;
            fill_lane  <= 3'd0;
        end else begin
            fill_read <= issue_next;
            if (fill_read) begin
                fill_addr <= fill_addr + 8'd1;
                if (fill_addr[2:0] == 3'd7) begin
                    if (fill_local == 2'd2) begin
                        fill_local <= 2'd0;
                        fill_lane  <= fill_lane + 3'd1;
                    end else begin
                        fill_local <= fill_local + 2'd1;
                    end
                end
            end
        end
    end

    // The lanes stand far from the formatter, so the request is registered
    // once more on its way and the word returns two cycles after fill_read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_rd       <= 1'b0;
            rec_channel  <= 2'd0;
            rec_word     <= 3'd0;
            request_lane <= 3'd0;
            request_addr <= 8'd0;
        end else begin
            rec_rd       <= fill_read;
            rec_channel  <= fill_local;
            rec_word     <= fill_addr[2:0];
            request_lane <= fill_lane;
            request_addr <= fill_addr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_lane  <= 3'd0;
            capture_addr  <= 8'd0;
            write_valid   <= 1'b0;
            write_addr    <= 8'd0;
        end else begin
            capture_valid <= rec_rd;
            capture_lane  <= request_lane;
            capture_addr  <= request_addr;
            write_valid   <= capture_valid;
            write_addr    <= capture_addr;
        end
    end

    always_ff @(posedge clk) begin
        write_data <= 32'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (capture_lane == 3'(lane)) begin
                write_data <= rec_rdata[32*lane +: 32];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    // One bank read every eight cycles. The word is loaded in phase 2, when
    // the read data arrives, and shifted a byte at a time in phases 4, 6 and
    // 0, so bytes change only at the rising edges of mp_clk.
    assign stream_read = stream_on && (stream_phase == 3'd0) && (stream_addr != WORDS_END);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_on    <= 1'b0;
            stream_bank  <= 1'b0;
            stream_phase <= 3'd0;
            stream_addr  <= 8'd0;
            stream_pipe  <= 2'b00;
            stream_first <= 1'b0;
            stream_word  <= 32'd0;
            port_valid   <= 1'b0;
            port_epoch   <= 1'b0;
        end else begin
            stream_pipe <= {stream_pipe[0], stream_read};

            if (timer == STREAM_SET) begin
                stream_on    <= 1'b1;
                stream_bank  <= fill_bank;
                stream_phase <= 3'd0;
                stream_addr  <= 8'd0;
                stream_first <= 1'b1;
            end else if (stream_on) begin
                stream_phase <= stream_phase + 3'd1;
                if (stream_read) begin
                    stream_addr <= stream_addr + 8'd1;
                end
                if ((stream_phase == 3'd2) && !stream_pipe[1]) begin
                    stream_on <= 1'b0;
                end
            end

            if (stream_on && !stream_phase[0]) begin
                if ((stream_phase == 3'd2) && stream_pipe[1]) begin
                    stream_word  <= bank_dout[stream_bank];
                    port_valid   <= 1'b1;
                    port_epoch   <= stream_first;
                    stream_first <= 1'b0;
                end else begin
                    stream_word <= {stream_word[23:0], 8'd0};
                    port_epoch  <= 1'b0;
                    if (stream_phase == 3'd2) begin
                        port_valid <= 1'b0;
                    end
                end
            end
        end
    end

    // Byte changes must coincide with mp_clk rising
    always_ff @(posedge clk) begin
        if (stream_on && !stream_phase[0]) begin
            assert (mp_phase)
                else $error("record byte change off the mp_clk rising edge");
        end
    end

    // ------------------------------------------------------------------------
    // Record banks
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
        logic fill_here;
        logic stream_here;

        assign fill_here       = write_valid && (fill_bank == 1'(bank));
        assign stream_here     = stream_read && (stream_bank == 1'(bank));
        assign bank_men[bank]  = fill_here || stream_here;
        assign bank_wen[bank]  = fill_here;
        assign bank_ren[bank]  = stream_here;
        assign bank_addr[bank] = fill_here ? write_addr : stream_addr;
    end

    tca_sram_256x32 u_bank0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (bank_men[0]),
        .wen       (bank_wen[0]),
        .ren       (bank_ren[0]),
        .addr      (bank_addr[0]),
        .din       (write_data),
        .dout      (bank_dout[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tca_sram_256x32 u_bank1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (bank_men[1]),
        .wen       (bank_wen[1]),
        .ren       (bank_ren[1]),
        .addr      (bank_addr[1]),
        .din       (write_data),
        .dout      (bank_dout[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    tca_mbist #(
        .ADDR_BITS (8)
    ) u_mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (bist_start),
        .busy      (bist_busy),
        .fail      (bist_fail),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .dout0     (bank_dout[0]),
        .dout1     (bank_dout[1])
    );

    // ------------------------------------------------------------------------
    // Port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            mp_clk <= 1'b0;
        end else begin
            mp_clk <= mp_phase;
        end
    end

    // Copy of mp_clk for the port register loads, held inverted so that
    // synthesis keeps it apart from the register that drives the pad
    logic port_hold;

    always_ff @(posedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            port_hold <= 1'b1;
        end else begin
            port_hold <= ~mp_phase;
        end
    end

    // Loaded only on the falling clk edge inside the high phase of mp_clk,
    // half a cycle before mp_clk falls, for the output budget against the
    // host's rising-edge capture. The core reset clears the port at that
    // same edge, so that the pins never move near the host's capture edge.
    always_ff @(negedge clk or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            mp_data  <= 8'd0;
            mp_valid <= 1'b0;
            mp_epoch <= 1'b0;
        end else if (!port_hold) begin
            if (!rst_n) begin
                mp_data  <= 8'd0;
                mp_valid <= 1'b0;
                mp_epoch <= 1'b0;
            end else begin
                mp_data  <= stream_word[31:24];
                mp_valid <= port_valid;
                mp_epoch <= port_epoch;
            end
        end
    end

endmodule
