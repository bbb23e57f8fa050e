// ============================================================================
// tca_search.sv: secondary-code phase search for three channels
// ============================================================================

module tca_search (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [4:0]        energy_shift,
    input  logic [2:0][6:0]   sec_length_pilot,
    input  logic [2:0][4:0]   sec_length_data,
    input  logic [2:0][99:0]  sec_pilot,
    input  logic [2:0][19:0]  sec_data,
    input  logic [2:0]        chan_start,
    input  logic [2:0]        chan_cancel,
    input  logic              period_end,
    input  logic [1:0]        period_channel,
    input  logic [15:0]       pilot_i,
    input  logic [15:0]       pilot_q,
    input  logic [15:0]       data_i,
    input  logic [15:0]       data_q,
    output logic [2:0]        pilot_valid,
    output logic [2:0]        data_valid,
    output logic [2:0]        pilot_frozen,
    output logic [2:0]        data_frozen,
    output logic [2:0][6:0]   pilot_best,
    output logic [2:0][4:0]   data_best,
    output logic [2:0][4:0]   data_pointer,
    output logic [2:0]        pilot_chip,
    output logic [2:0]        data_chip,
    output logic              busy,
    output logic              coherent_men,
    output logic              coherent_wen,
    output logic              coherent_ren,
    output logic [8:0]        coherent_addr,
    output logic [31:0]       coherent_din,
    input  logic [31:0]       coherent_dout,
    output logic              energy_men,
    output logic              energy_wen,
    output logic              energy_ren,
    output logic [8:0]        energy_addr,
    output logic [31:0]       energy_din,
    input  logic [31:0]       energy_dout
);

    localparam logic [6:0] DATA_BASE     = 7'd100;
    localparam logic [6:0] CLEAR_LAST    = 7'd119;
    localparam int         ENERGY_STAGES = 7;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // Saturation of a sum given as its upper ten bits and lower eight
    function automatic logic [15:0] saturate16(input logic [9:0] high, input logic [7:0] low);
        if (high[9:7] == 3'b000 || high[9:7] == 3'b111) begin
            return {high[7:0], low};
        end
        return high[9] ? 16'h8000 : 16'h7FFF;
    endfunction

    function automatic logic [6:0] wrap_increment(input logic [6:0] value, input logic [6:0] length);
        return (value == length - 7'd1) ? 7'd0 : value + 7'd1;
    endfunction

    function automatic logic [8:0] word_address(input logic [1:0] channel, input logic data_code,
                                                input logic [6:0] phase);
        return {channel, data_code ? DATA_BASE + phase : phase};
    endfunction

    // ------------------------------------------------------------------------
    // Per-channel state
    // ------------------------------------------------------------------------

    logic [2:0][7:0]  period_count;
    logic [2:0][6:0]  pilot_index;
    logic [2:0][4:0]  data_index;
    logic [2:0][31:0] pilot_energy;
    logic [2:0][31:0] data_energy;
    logic [2:0][15:0] pilot_in_i;
    logic [2:0][15:0] pilot_in_q;
    logic [2:0][15:0] data_in_i;
    logic [2:0][15:0] data_in_q;
    logic [2:0][6:0]  pilot_pointer;
    logic [2:0]       pilot_pointer_chip;
    logic [2:0]       data_pointer_chip;
    logic [2:0]       pilot_following_chip;
    logic [2:0]       data_following_chip;
    logic [2:0]       pass_pending;
    logic [2:0]       clear_pending;
    logic [2:0]       channel_busy;
    logic [2:0]       channel_kill;

    assign channel_kill = chan_start | chan_cancel;

    // ------------------------------------------------------------------------
    // Job control
    // ------------------------------------------------------------------------

    logic [1:0]  frame;
    logic        job_pass;
    logic        job_clear;
    logic [1:0]  job_channel;
    logic        job_data;
    logic [6:0]  job_phase;
    logic [6:0]  job_index;
    logic        job_pair_open;
    logic [6:0]  clear_address;
    logic [1:0]  last_channel;

    logic [6:0]  job_length;
    logic        job_last;
    logic        issue;
    logic        issue_chip;
    logic        issue_ends;
    logic [2:0]  lookup_pending;
    logic        lookup;
    logic [1:0]  lookup_channel;
    logic [1:0]  issue_channel_inverse;
    logic [99:0] issue_pilot_code;
    logic [19:0] issue_data_code;
    logic [6:0]  pilot_start_index;
    logic [6:0]  data_start_index;

    logic [1:0]  candidate;
    logic        candidate_found;
    logic        pipes_empty;

    assign job_length = job_data ? {2'd0, sec_length_data[job_channel]} : sec_length_pilot[job_channel];
    assign job_last   = (job_phase == job_length - 7'd1);
    assign issue      = job_pass && (frame == 2'd0 || (frame == 2'd1 && job_pair_open));

    // Secondary chips
    // Entries are issued in frame cycles 0 and 1, so cycles 2 and 3 take
    // the chips at the channels' new pointers after a code period end.
    // Each channel keeps the chip at its pointer in a register, loaded
    // with the pointer, so the lookup itself reads no table.
    assign lookup         = frame[1] && (lookup_pending != 3'd0);
    assign lookup_channel = lookup_pending[0] ? 2'd0 : lookup_pending[1] ? 2'd1 : 2'd2;

    // The chips of an issue take the pass's channel from a copy held
    // inverted, which synthesis keeps apart, so job_channel itself drives
    // only the control.
    assign issue_pilot_code = sec_pilot[~issue_channel_inverse];
    assign issue_data_code  = sec_data[~issue_channel_inverse];
    assign issue_chip       = job_data ? issue_data_code[job_index[4:0]] : issue_pilot_code[job_index];
    assign issue_ends       = (job_index == job_length - 7'd1);

    // Chips after each pointer's next step, from the code rotated by one
    for (genvar m = 0; m < 3; m++) begin : g_following
        logic [99:0] pilot_rotated;
        logic [19:0] data_rotated;

        assign pilot_rotated = {sec_pilot[m][0], sec_pilot[m][99:1]};
        assign data_rotated  = {sec_data[m][0], sec_data[m][19:1]};

        assign pilot_following_chip[m] = (pilot_pointer[m] == sec_length_pilot[m] - 7'd1)
                                       ? sec_pilot[m][0] : pilot_rotated[pilot_pointer[m]];
        assign data_following_chip[m]  = ({2'd0, data_pointer[m]} == {2'd0, sec_length_data[m]} - 7'd1)
                                       ? sec_data[m][0] : data_rotated[data_pointer[m]];
    end

    // The pass runs over the phases of the period that ended, whose index
    // is one behind the channel's current one.
    assign pilot_start_index = (pilot_index[candidate] == 7'd0) ? sec_length_pilot[candidate] - 7'd1
                                                                : pilot_index[candidate] - 7'd1;
    assign data_start_index  = (data_index[job_channel] == 5'd0) ? {2'd0, sec_length_data[job_channel]} - 7'd1
                                                                 : {2'd0, data_index[job_channel]} - 7'd1;

    // Round-robin choice of the next job
    always_comb begin
        candidate       = 2'd0;
        candidate_found = 1'b0;
        for (int step = 3; step >= 1; step--) begin
            logic [2:0] channel;
            channel = {1'b0, last_channel} + 3'(step);
            if (channel >= 3'd3) begin
                channel = channel - 3'd3;
            end
            if ((pass_pending[channel[1:0]] || clear_pending[channel[1:0]]) && !channel_kill[channel[1:0]]) begin
                candidate       = channel[1:0];
                candidate_found = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coherent read-modify-write pipeline
    // ------------------------------------------------------------------------

    // Tags follow each read to its write two cycles later, when the read
    // data leaves the wrapper's output register.
    logic [2:1]       tag_valid;
    logic [2:1][1:0]  tag_channel;
    logic [2:1]       tag_data;
    logic [2:1][6:0]  tag_phase;
    logic             tag_chip;
    logic [2:1]       tag_ends;

    logic [15:0]      add_i;
    logic [15:0]      add_q;
    logic [16:0]      signed_add_i;
    logic [16:0]      signed_add_q;
    logic [1:0][15:0] coherent_sum;
    logic [15:0]      sum_i;
    logic [15:0]      sum_q;
    logic             code_frozen;
    logic             energy_start;
    logic             sum_write;

    assign add_i = tag_data[1] ? data_in_i[tag_channel[1]] : pilot_in_i[tag_channel[1]];
    assign add_q = tag_data[1] ? data_in_q[tag_channel[1]] : pilot_in_q[tag_channel[1]];

    // The chip's sign goes on the input a cycle ahead of the read data.
    // The inputs hold still while the channel's pass is in flight.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            signed_add_i <= 17'd0;
            signed_add_q <= 17'd0;
        end else begin
            signed_add_i <= tag_chip ? 17'd0 - 17'($signed(add_i)) : 17'($signed(add_i));
            signed_add_q <= tag_chip ? 17'd0 - 17'($signed(add_q)) : 17'($signed(add_q));
        end
    end

    // Saturating sums
    // Each sum is split at bit 8. Both upper parts are formed and
    // saturated on their own and kept as nets, so the lower carry only
    // selects between two finished words.
    for (genvar k = 0; k < 2; k++) begin : g_sum
        logic [15:0]            read;
        logic [16:0]            added;
        logic [8:0]             low;
        (* keep *) logic [9:0]  high;
        (* keep *) logic [9:0]  high_carried;
        (* keep *) logic [15:0] word;
        (* keep *) logic [15:0] word_carried;

        assign read         = (k == 0) ? coherent_dout[31:16] : coherent_dout[15:0];
        assign added        = (k == 0) ? signed_add_i : signed_add_q;
        assign low          = {1'b0, read[7:0]} + {1'b0, added[7:0]};
        assign high         = {{2{read[15]}}, read[15:8]} + {added[16], added[16:8]};
        assign high_carried = {{2{read[15]}}, read[15:8]} + {added[16], added[16:8]} + 10'd1;
        assign word         = saturate16(high, low[7:0]);
        assign word_carried = saturate16(high_carried, low[7:0]);

        assign coherent_sum[k] = (word_carried & {16{low[8]}}) | (word & {16{!low[8]}});
    end

    assign sum_i = coherent_sum[0];
    assign sum_q = coherent_sum[1];

    assign code_frozen  = tag_data[2] ? data_frozen[tag_channel[2]] : pilot_frozen[tag_channel[2]];
    assign energy_start = tag_valid[2] && tag_ends[2] && !code_frozen;
    assign sum_write    = !job_clear && tag_valid[2] && !(tag_ends[2] && !code_frozen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid   <= '0;
            tag_channel <= '0;
            tag_data    <= '0;
            tag_phase   <= '0;
            tag_chip    <= 1'b0;
            tag_ends    <= '0;
        end else begin
            tag_valid[1]   <= issue && !channel_kill[job_channel];
            tag_channel[1] <= job_channel;
            tag_data[1]    <= job_data;
            tag_phase[1]   <= job_phase;
            tag_chip       <= issue_chip;
            tag_ends[1]    <= issue_ends;

            tag_valid[2]   <= tag_valid[1] && !channel_kill[tag_channel[1]];
            tag_channel[2] <= tag_channel[1];
            tag_data[2]    <= tag_data[1];
            tag_phase[2]   <= tag_phase[1];
            tag_ends[2]    <= tag_ends[1];
        end
    end

    // ------------------------------------------------------------------------
    // Energy pipeline
    // ------------------------------------------------------------------------

    // One squarer serves I and Q on consecutive cycles. Phases whose code
    // ends are at least three cycles apart, so the stages never overlap.
    // The old energy is read in stage 1 and its new value written in stage
    // 7. Phases enter the pipe three cycles after their issue in frame
    // cycle 0 or 1, so no two are 6 cycles apart and that read never meets
    // a write.
    logic [ENERGY_STAGES:1]       energy_valid;
    logic [ENERGY_STAGES:1][1:0]  energy_channel;
    logic [ENERGY_STAGES:1]       energy_data;
    logic [ENERGY_STAGES:1][6:0]  energy_phase;

    logic [15:0] square_i;
    logic [15:0] square_q;
    logic [30:0] square_out;
    logic [30:0] square_i_hold;
    logic [31:0] square_sum;
    logic [31:0] square_shifted;
    logic [31:0] energy_old;
    logic [31:0] energy_best;
    logic [33:0] compare_sum;
    logic [33:0] compare_carry;
    logic        energy_greater;
    logic        energy_overflow;
    logic [32:0] energy_total;
    logic        energy_better;
    logic        energy_full;
    logic [31:0] energy_result;

    // Q moves into I's register after I has entered the squarer
    tca_lane_squarer u_squarer (
        .clk    (clk),
        .rst_n  (rst_n),
        .value  (square_i),
        .square (square_out)
    );

    // Split adders
    // The sums are split at bit 17. Both upper sums are kept as nets and
    // the lower carry selects one by AND and OR, so synthesis does not
    // fold them back into one carry chain.
    localparam int ADD_SQUARES = 0;
    localparam int ADD_ENERGY  = 1;
    localparam int ADD_COMPARE = 2;
    localparam int ADDERS      = 3;

    logic [33:0] add_a   [ADDERS];
    logic [33:0] add_b   [ADDERS];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] add_sum [ADDERS];
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar k = 0; k < ADDERS; k++) begin : g_adder
        logic [17:0]            low;
        (* keep *) logic [16:0] high;
        (* keep *) logic [16:0] high_carried;

        assign low          = {1'b0, add_a[k][16:0]} + {1'b0, add_b[k][16:0]};
        assign high         = add_a[k][33:17] + add_b[k][33:17];
        assign high_carried = add_a[k][33:17] + add_b[k][33:17] + 17'd1;
        assign add_sum[k]   = {(high_carried & {17{low[17]}}) | (high & {17{!low[17]}}), low[16:0]};
    end

    assign add_a[ADD_SQUARES] = {3'd0, square_i_hold};
    assign add_b[ADD_SQUARES] = {3'd0, square_out};
    assign add_a[ADD_ENERGY]  = {2'd0, energy_old};
    assign add_b[ADD_ENERGY]  = {2'd0, square_shifted};

    // Comparison with the best energy
    // The new energy e = usat_32(old + s) beats the best energy b when
    // old + s + ~b reaches 2^32, unless e saturates and b is already
    // 2^32 - 1. It equals 2^32 - 1 when the sum carries or old = ~s.
    tca_carry_save #(
        .WIDTH (34)
    ) u_compare (
        .a     ({2'd0, energy_old}),
        .b     ({2'd0, square_shifted}),
        .c     ({2'd0, ~energy_best}),
        .sum   (compare_sum),
        .carry (compare_carry)
    );

    assign add_a[ADD_COMPARE] = compare_sum;
    assign add_b[ADD_COMPARE] = compare_carry;

    // Only this phase changes its code's best energy before stage 7
    assign energy_best     = energy_data[6] ? data_energy[energy_channel[6]] : pilot_energy[energy_channel[6]];
    assign energy_greater  = (add_sum[ADD_COMPARE][33:32] != 2'b00);
    assign energy_overflow = add_sum[ADD_ENERGY][32];
    assign energy_result   = energy_total[32] ? 32'hFFFF_FFFF : energy_total[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_valid   <= '0;
            energy_channel <= '0;
            energy_data    <= '0;
            energy_phase   <= '0;
            square_i       <= 16'd0;
            square_q       <= 16'd0;
            square_i_hold  <= 31'd0;
            square_sum     <= 32'd0;
            square_shifted <= 32'd0;
            energy_old     <= 32'd0;
            energy_total   <= 33'd0;
            energy_better  <= 1'b0;
            energy_full    <= 1'b0;
        end else begin
            energy_valid[1]   <= energy_start && !channel_kill[tag_channel[2]];
            energy_channel[1] <= tag_channel[2];
            energy_data[1]    <= tag_data[2];
            energy_phase[1]   <= tag_phase[2];
            for (int stage = 2; stage <= ENERGY_STAGES; stage++) begin
                energy_valid[stage]   <= energy_valid[stage-1] && !channel_kill[energy_channel[stage-1]];
                energy_channel[stage] <= energy_channel[stage-1];
                energy_data[stage]    <= energy_data[stage-1];
                energy_phase[stage]   <= energy_phase[stage-1];
            end

            if (energy_start) begin
                square_i <= sum_i;
                square_q <= sum_q;
            end
            if (energy_valid[1]) begin
                square_i <= square_q;
            end
            if (energy_valid[3]) begin
                square_i_hold <= square_out;
                energy_old    <= energy_dout;
            end
            if (energy_valid[4]) begin
                square_sum <= add_sum[ADD_SQUARES][31:0];
            end

            if (energy_valid[5]) begin
                square_shifted <= square_sum >> energy_shift;
            end
            if (energy_valid[6]) begin
                energy_total  <= add_sum[ADD_ENERGY][32:0];
                energy_better <= energy_greater && !(energy_overflow && (energy_best == 32'hFFFF_FFFF));
                energy_full   <= energy_overflow || (energy_old == ~square_shifted);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Job sequencing
    // ------------------------------------------------------------------------

    assign pipes_empty = (tag_valid == '0) && (energy_valid == '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame         <= 2'd0;
            job_pass      <= 1'b0;
            job_clear     <= 1'b0;
            job_channel   <= 2'd0;
            job_data      <= 1'b0;
            job_phase     <= 7'd0;
            job_index     <= 7'd0;
            job_pair_open <= 1'b0;
            clear_address <= 7'd0;
            last_channel  <= 2'd2;
            issue_channel_inverse <= 2'b11;
        end else begin
            frame <= frame + 2'd1;

            // Entry issue
            if (issue) begin
                job_pair_open <= (frame == 2'd0) && !job_last;
                if (!job_last) begin
                    job_phase <= job_phase + 7'd1;
                    job_index <= wrap_increment(job_index, job_length);
                end else if (!job_data) begin
                    job_data  <= 1'b1;
                    job_phase <= 7'd0;
                    job_index <= data_start_index;
                end else begin
                    job_pass <= 1'b0;
                end
            end

            // Clear
            if (job_clear) begin
                clear_address <= clear_address + 7'd1;
                if (clear_address == CLEAR_LAST) begin
                    job_clear <= 1'b0;
                end
            end

            // Next job
            if (!job_pass && !job_clear && candidate_found) begin
                if (clear_pending[candidate] && pipes_empty) begin
                    job_clear     <= 1'b1;
                    job_channel   <= candidate;
                    clear_address <= 7'd0;
                    last_channel  <= candidate;
                end else if (!clear_pending[candidate] && frame == 2'd3) begin
                    job_pass      <= 1'b1;
                    job_channel   <= candidate;
                    job_data      <= 1'b0;
                    job_phase     <= 7'd0;
                    job_index     <= pilot_start_index;
                    job_pair_open <= 1'b0;
                    last_channel  <= candidate;
                    issue_channel_inverse <= ~candidate;
                end
            end

            // Abandon the job of a restarted or stopped channel
            if ((job_pass || job_clear) && channel_kill[job_channel]) begin
                job_pass  <= 1'b0;
                job_clear <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Per-channel search state
    // ------------------------------------------------------------------------

    logic [1:0]  best_channel;
    logic        best_data;
    logic        best_better;
    logic        best_frozen;

    assign best_channel = energy_channel[ENERGY_STAGES];
    assign best_data    = energy_data[ENERGY_STAGES];
    assign best_better  = energy_valid[ENERGY_STAGES] && energy_better;
    assign best_frozen  = energy_valid[ENERGY_STAGES] && energy_full;

    // Inputs of the pass, written once per code period
    for (genvar m = 0; m < 3; m++) begin : g_inputs
        logic input_clk;

        tca_clock_gate u_input_gate (
            .clk     (clk),
            .enable  ((period_end && period_channel == 2'(m)) || !rst_n),
            .scan_en (scan_en),
            .gclk    (input_clk)
        );

        logic [15:0] pilot_i_q;
        logic [15:0] pilot_q_q;
        logic [15:0] data_i_q;
        logic [15:0] data_q_q;

        always_ff @(posedge input_clk or negedge rst_n) begin
            if (!rst_n) begin
                pilot_i_q <= 16'd0;
                pilot_q_q <= 16'd0;
                data_i_q  <= 16'd0;
                data_q_q  <= 16'd0;
            end else begin
                pilot_i_q <= pilot_i;
                pilot_q_q <= pilot_q;
                data_i_q  <= data_i;
                data_q_q  <= data_q;
            end
        end

        assign pilot_in_i[m] = pilot_i_q;
        assign pilot_in_q[m] = pilot_q_q;
        assign data_in_i[m]  = data_i_q;
        assign data_in_q[m]  = data_q_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count   <= '0;
            pilot_index    <= '0;
            data_index     <= '0;
            pilot_pointer  <= '0;
            data_pointer   <= '0;
            pilot_pointer_chip <= '0;
            data_pointer_chip  <= '0;
            pilot_best     <= '0;
            data_best      <= '0;
            pilot_valid    <= '0;
            data_valid     <= '0;
            pilot_frozen   <= '0;
            data_frozen    <= '0;
            pilot_energy   <= '0;
            data_energy    <= '0;
            pilot_chip     <= '0;
            data_chip      <= '0;
            lookup_pending <= '0;
            pass_pending   <= '0;
            clear_pending  <= '0;
        end else begin
            // Job start
            if (!job_pass && !job_clear && candidate_found) begin
                if (clear_pending[candidate] && pipes_empty) begin
                    clear_pending[candidate] <= 1'b0;
                end else if (!clear_pending[candidate] && frame == 2'd3) begin
                    pass_pending[candidate] <= 1'b0;
                end
            end

            // Chips at the new pointers
            if (lookup) begin
                pilot_chip[lookup_channel]     <= pilot_valid[lookup_channel] && pilot_pointer_chip[lookup_channel];
                data_chip[lookup_channel]      <= data_valid[lookup_channel] && data_pointer_chip[lookup_channel];
                lookup_pending[lookup_channel] <= 1'b0;
            end

            // Code period end
            // Each channel forms its own next state, so the channel number
            // only picks which one is loaded.
            for (int m = 0; m < 3; m++) begin
                // The count only decides validity at 2 Lp periods (200 at
                // most), so it saturates at 255 here.
                logic [7:0] count_next;
                count_next = (period_count[m] == 8'hFF) ? 8'hFF : period_count[m] + 8'd1;
                if (period_end && period_channel == 2'(m)) begin
                    period_count[m] <= count_next;
                    if (count_next >= {sec_length_pilot[m], 1'b0}) begin
                        pilot_valid[m] <= 1'b1;
                    end
                    if (count_next >= {2'd0, sec_length_data[m], 1'b0}) begin
                        data_valid[m] <= 1'b1;
                    end
                    pilot_index[m]        <= wrap_increment(pilot_index[m], sec_length_pilot[m]);
                    data_index[m]         <= 5'(wrap_increment({2'd0, data_index[m]}, {2'd0, sec_length_data[m]}));
                    pilot_pointer[m]      <= wrap_increment(pilot_pointer[m], sec_length_pilot[m]);
                    data_pointer[m]       <= 5'(wrap_increment({2'd0, data_pointer[m]}, {2'd0, sec_length_data[m]}));
                    pilot_pointer_chip[m] <= pilot_following_chip[m];
                    data_pointer_chip[m]  <= data_following_chip[m];
                    lookup_pending[m]     <= 1'b1;
                    pass_pending[m]       <= 1'b1;
                end
            end

            // Energy and best phase of the code that ended
            // A new best phase lines up with chip 0 of the secondary code in
            // the period that follows, so the pointer restarts at 0.
            if (best_better && !best_data) begin
                pilot_energy[best_channel]  <= energy_result;
                pilot_best[best_channel]    <= energy_phase[ENERGY_STAGES];
                pilot_pointer[best_channel] <= 7'd0;
                pilot_chip[best_channel]    <= pilot_valid[best_channel] && sec_pilot[best_channel][0];
                pilot_pointer_chip[best_channel] <= sec_pilot[best_channel][0];
            end
            if (best_better && best_data) begin
                data_energy[best_channel]  <= energy_result;
                data_best[best_channel]    <= energy_phase[ENERGY_STAGES][4:0];
                data_pointer[best_channel] <= 5'd0;
                data_chip[best_channel]    <= data_valid[best_channel] && sec_data[best_channel][0];
                data_pointer_chip[best_channel] <= sec_data[best_channel][0];
            end
            if (best_frozen && !best_data) begin
                pilot_frozen[best_channel] <= 1'b1;
            end
            if (best_frozen && best_data) begin
                data_frozen[best_channel] <= 1'b1;
            end

            // Channel start and stop
            for (int m = 0; m < 3; m++) begin
                if (channel_kill[m]) begin
                    pass_pending[m]  <= 1'b0;
                    clear_pending[m] <= chan_start[m];
                end
                if (chan_start[m]) begin
                    period_count[m]   <= 8'd0;
                    pilot_index[m]    <= 7'd0;
                    data_index[m]     <= 5'd0;
                    pilot_pointer[m]  <= 7'd0;
                    data_pointer[m]   <= 5'd0;
                    pilot_pointer_chip[m] <= sec_pilot[m][0];
                    data_pointer_chip[m]  <= sec_data[m][0];
                    pilot_best[m]     <= 7'd0;
                    data_best[m]      <= 5'd0;
                    pilot_valid[m]    <= 1'b0;
                    data_valid[m]     <= 1'b0;
                    pilot_frozen[m]   <= 1'b0;
                    data_frozen[m]    <= 1'b0;
                    pilot_energy[m]   <= 32'd0;
                    data_energy[m]    <= 32'd0;
                    pilot_chip[m]     <= 1'b0;
                    data_chip[m]      <= 1'b0;
                    lookup_pending[m] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM requests
    // ------------------------------------------------------------------------

    // The read data reaches the write data through the sums alone, and
    // the write of a sum is decided from registers beside them
    assign coherent_din = {sum_i, sum_q} & {32{sum_write}};

    always_comb begin
        coherent_men  = 1'b0;
        coherent_wen  = 1'b0;
        coherent_ren  = 1'b0;
        coherent_addr = 9'd0;
        if (job_clear) begin
            coherent_men  = 1'b1;
            coherent_wen  = 1'b1;
            coherent_addr = {job_channel, clear_address};
        end else if (tag_valid[2]) begin
            coherent_men  = 1'b1;
            coherent_wen  = 1'b1;
            coherent_addr = word_address(tag_channel[2], tag_data[2], tag_phase[2]);
        end else if (issue) begin
            coherent_men  = 1'b1;
            coherent_ren  = 1'b1;
            coherent_addr = word_address(job_channel, job_data, job_phase);
        end
    end

    always_comb begin
        energy_men  = 1'b0;
        energy_wen  = 1'b0;
        energy_ren  = 1'b0;
        energy_addr = 9'd0;
        energy_din  = 32'd0;
        if (job_clear) begin
            energy_men  = 1'b1;
            energy_wen  = 1'b1;
            energy_addr = {job_channel, clear_address};
        end else if (energy_valid[7]) begin
            energy_men  = 1'b1;
            energy_wen  = 1'b1;
            energy_addr = word_address(energy_channel[7], energy_data[7], energy_phase[7]);
            energy_din  = energy_result;
        end else if (energy_valid[1]) begin
            energy_men  = 1'b1;
            energy_ren  = 1'b1;
            energy_addr = word_address(energy_channel[1], energy_data[1], energy_phase[1]);
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            channel_busy[m] = pass_pending[m] || (job_pass && job_channel == 2'(m));
            for (int stage = 1; stage <= 2; stage++) begin
                if (tag_valid[stage] && tag_channel[stage] == 2'(m)) begin
                    channel_busy[m] = 1'b1;
                end
            end
            for (int stage = 1; stage <= ENERGY_STAGES; stage++) begin
                if (energy_valid[stage] && energy_channel[stage] == 2'(m)) begin
                    channel_busy[m] = 1'b1;
                end
            end
        end
    end

    assign busy = (pass_pending != '0) || (clear_pending != '0) || job_pass || job_clear || !pipes_empty;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst_n && period_end) begin
            assert (!channel_busy[period_channel])
                else $error("search pass requested while the channel's previous pass is pending");
        end
        if (rst_n) begin
            assert (!(energy_valid[1] && energy_valid[7]))
                else $error("energy read and write in one cycle");
            assert (!(energy_valid[1] && energy_valid[2]))
                else $error("squarer requested by two phases in one cycle");
        end
    end

endmodule
