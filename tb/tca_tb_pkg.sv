// ============================================================================
// tca_tb_pkg.sv: testbench register map and reference arithmetic
// ============================================================================

package tca_tb_pkg;

    // ========================================================================
    // Chip size and record stream
    // ========================================================================

    localparam int LANES         = 3;
    localparam int CHANNELS      = 3 * LANES;
    localparam int RECORD_WORDS  = 8;
    localparam int STREAM_WORDS  = CHANNELS * RECORD_WORDS;
    localparam int STREAM_BYTES  = 4 * STREAM_WORDS;
    localparam int EPOCH_MINIMUM = 72 * LANES;
    localparam int EPOCH_DEFAULT = 40920;
    localparam int MACROS        = 2 * LANES + 2;

    localparam bit [31:0] CHIP_ID = {24'h7CA000, 8'(LANES)};

    // Shortest chip reset of the interface specification, section 2.1
    localparam realtime CHIP_RESET_MINIMUM_NS = 200.0;

    // Loop closure in samples without contention, and the longest with it
    localparam int CLOSURE_SAMPLES     = 11;
    localparam int CLOSURE_MOST        = (3 * CLOSURE_SAMPLES + 4 * (CHANNELS - 1)) / 3;
    localparam int START_LEAD_MINIMUM  = 16;

    // ========================================================================
    // Global registers
    // ========================================================================

    localparam bit [15:0] REG_ID             = 16'h0000;
    localparam bit [15:0] REG_CONTROL        = 16'h0004;
    localparam bit [15:0] REG_STATUS         = 16'h0008;
    localparam bit [15:0] REG_EPOCH_LENGTH   = 16'h000C;
    localparam bit [15:0] REG_SAMPLE_COUNT   = 16'h0010;
    localparam bit [15:0] REG_PLL_GAINS      = 16'h0014;
    localparam bit [15:0] REG_FLL_DLL_GAINS  = 16'h0018;
    localparam bit [15:0] REG_CODE_AIDING    = 16'h001C;
    localparam bit [15:0] REG_SHIFTS         = 16'h0020;
    localparam bit [15:0] REG_LOCK_THRESHOLD = 16'h0024;
    localparam bit [15:0] REG_BIST_CONTROL   = 16'h0028;
    localparam bit [15:0] REG_BIST_STATUS    = 16'h002C;
    localparam bit [15:0] REG_CHANNEL_STATE  = 16'h0030;
    localparam bit [15:0] REG_SCRATCH        = 16'h0034;
    localparam bit [15:0] REG_PRIME_COUNT    = 16'h0038;

    // Field positions
    localparam int CONTROL_CORE_RESET   = 0;
    localparam int CONTROL_SAMPLE_RESET = 1;
    localparam int STATUS_UNDERFLOW     = 0;
    localparam int STATUS_OVERFLOW      = 1;
    localparam int STATUS_PRIMED        = 2;
    localparam int STATUS_STREAMING     = 3;
    localparam int BIST_BUSY            = 0;
    localparam int BIST_DONE            = 1;
    localparam int BIST_REFUSED         = 2;

    // ========================================================================
    // Channel registers, offsets from the channel base
    // ========================================================================

    localparam bit [15:0] CHANNEL_BASE   = 16'h1000;
    localparam bit [15:0] CHANNEL_STRIDE = 16'h0080;

    localparam bit [15:0] CH_COMMAND       = 16'h00;
    localparam bit [15:0] CH_CONFIG        = 16'h04;
    localparam bit [15:0] CH_CARRIER_WORD  = 16'h08;
    localparam bit [15:0] CH_CARRIER_PHASE = 16'h0C;
    localparam bit [15:0] CH_CODE_RATE     = 16'h10;
    localparam bit [15:0] CH_CODE_PHASE    = 16'h14;
    localparam bit [15:0] CH_CODE_LENGTH   = 16'h18;
    localparam bit [15:0] CH_PILOT_XA      = 16'h1C;
    localparam bit [15:0] CH_PILOT_XB      = 16'h20;
    localparam bit [15:0] CH_DATA_XA       = 16'h24;
    localparam bit [15:0] CH_DATA_XB       = 16'h28;
    localparam bit [15:0] CH_SHORT_CYCLE   = 16'h2C;
    localparam bit [15:0] CH_SEC_LENGTH    = 16'h30;
    localparam bit [15:0] CH_SEC_DATA      = 16'h34;
    localparam bit [15:0] CH_LOOP_INIT     = 16'h38;
    localparam bit [15:0] CH_START_SAMPLE  = 16'h3C;
    localparam bit [15:0] CH_SEC_PILOT0    = 16'h40;
    localparam bit [15:0] CH_SEC_PILOT1    = 16'h44;
    localparam bit [15:0] CH_SEC_PILOT2    = 16'h48;
    localparam bit [15:0] CH_SEC_PILOT3    = 16'h4C;
    localparam bit [15:0] CH_LIVE_CARRIER  = 16'h50;
    localparam bit [15:0] CH_LIVE_CODE     = 16'h54;
    localparam bit [15:0] CH_SEARCH_STATUS = 16'h58;

    localparam bit [31:0] COMMAND_START = 32'h1;
    localparam bit [31:0] COMMAND_STOP  = 32'h2;

    localparam int STATE_IDLE    = 0;
    localparam int STATE_ARMED   = 1;
    localparam int STATE_RUNNING = 2;
    localparam int STATE_LATE    = 3;

    function automatic bit [15:0] channel_address(int channel, bit [15:0] offset);
        return CHANNEL_BASE + 16'(channel) * CHANNEL_STRIDE + offset;
    endfunction

    function automatic int channel_state(bit [31:0] states, int channel);
        return int'(states[2 * channel +: 2]);
    endfunction

    // ========================================================================
    // Register access classes and stored values
    // ========================================================================

    typedef enum int {
        ACCESS_NONE,
        ACCESS_RW,
        ACCESS_RO,
        ACCESS_WO,
        ACCESS_STATUS
    } access_t;

    function automatic access_t global_access(bit [15:0] address);
        case (address)
            REG_ID, REG_SAMPLE_COUNT, REG_BIST_STATUS, REG_CHANNEL_STATE, REG_PRIME_COUNT:
                return ACCESS_RO;
            REG_CONTROL, REG_EPOCH_LENGTH, REG_PLL_GAINS, REG_FLL_DLL_GAINS, REG_CODE_AIDING,
            REG_SHIFTS, REG_LOCK_THRESHOLD, REG_SCRATCH:
                return ACCESS_RW;
            REG_STATUS:
                return ACCESS_STATUS;
            REG_BIST_CONTROL:
                return ACCESS_WO;
            default:
                return ACCESS_NONE;
        endcase
    endfunction

    function automatic access_t channel_access(bit [15:0] offset);
        if (offset == CH_COMMAND)
            return ACCESS_WO;
        if (offset >= CH_CONFIG && offset <= CH_SEC_PILOT3)
            return ACCESS_RW;
        if (offset >= CH_LIVE_CARRIER && offset <= CH_SEARCH_STATUS)
            return ACCESS_RO;
        return ACCESS_NONE;
    endfunction

    function automatic bit is_channel_address(bit [15:0] address);
        return address >= CHANNEL_BASE && address < CHANNEL_BASE + 16'(CHANNELS) * CHANNEL_STRIDE;
    endfunction

    function automatic access_t register_access(bit [15:0] address);
        bit [15:0] word_address;
        word_address = {address[15:2], 2'b00};
        if (word_address < 16'h0100)
            return global_access(word_address);
        if (is_channel_address(word_address))
            return channel_access(word_address[6:0]);
        return ACCESS_NONE;
    endfunction

    function automatic bit [31:0] reset_value(bit [15:0] address);
        bit [15:0] word_address;
        word_address = {address[15:2], 2'b00};
        if (is_channel_address(word_address)) begin
            case (word_address[6:0])
                CH_CONFIG:      return 32'h0000_0100;
                CH_CODE_RATE:   return 32'h4000_0000;
                CH_CODE_LENGTH: return 32'd10230;
                CH_SEC_LENGTH:  return 32'h0000_0101;
                default:        return 32'h0;
            endcase
        end
        case (word_address)
            REG_ID:             return CHIP_ID;
            REG_EPOCH_LENGTH:   return 32'(EPOCH_DEFAULT);
            REG_LOCK_THRESHOLD: return 32'h0000_0800;
            default:            return 32'h0;
        endcase
    endfunction

    function automatic int clamp(int value, int low, int high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    // Value an RW register reads back after a write of data
    function automatic bit [31:0] stored_value(bit [15:0] address, bit [31:0] data);
        bit [15:0] word_address;
        bit [31:0] value;
        int        pilot_chips;
        int        data_chips;
        word_address = {address[15:2], 2'b00};
        if (is_channel_address(word_address)) begin
            case (word_address[6:0])
                CH_CONFIG: begin
                    value = {19'h0, 5'(clamp(int'(data[12:8]), 1, 20)), 7'h0, data[0]};
                    return value;
                end
                CH_CODE_RATE:   return {1'b0, data[30:0]};
                CH_CODE_LENGTH: return 32'(clamp(int'(data[13:0]), 128, 16383));
                CH_PILOT_XA, CH_PILOT_XB, CH_DATA_XA, CH_DATA_XB:
                    return data & 32'hBFFF_3FFF;
                CH_SHORT_CYCLE: return data & 32'h3FFF_3FFF;
                CH_SEC_LENGTH: begin
                    pilot_chips = clamp(int'(data[6:0]), 1, 100);
                    data_chips  = clamp(int'(data[12:8]), 1, 20);
                    return {19'h0, 5'(data_chips), 1'b0, 7'(pilot_chips)};
                end
                CH_SEC_DATA:   return data & 32'h000F_FFFF;
                CH_LOOP_INIT:  return data & 32'h001F_FFFF;
                CH_SEC_PILOT3: return data & 32'h0000_000F;
                default:       return data;
            endcase
        end
        case (word_address)
            REG_CONTROL: return data & 32'h3;
            REG_EPOCH_LENGTH: begin
                value = {data[31:1], 1'b0};
                if (value < 32'(EPOCH_MINIMUM))
                    value = 32'(EPOCH_MINIMUM);
                return value;
            end
            REG_CODE_AIDING:    return data & 32'h0000_FFFF;
            REG_SHIFTS:         return data & 32'h001F_1F1F;
            REG_LOCK_THRESHOLD: return data & 32'h0000_FFFF;
            default:            return data;
        endcase
    endfunction

    // ========================================================================
    // Loop engine reference arithmetic
    // ========================================================================

    // Vectoring CORDIC angle, 2^16 per turn
    function automatic logic [15:0] cordic_angle(logic [15:0] x_in, logic [15:0] y_in);
        int angles [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
        int x;
        int y;
        int z;
        int x_next;
        int y_next;
        x = int'(signed'(x_in));
        y = int'(signed'(y_in));
        z = 0;
        if (x < 0) begin
            x = -x;
            y = -y;
            z = 32768;
        end
        for (int i = 0; i < 16; i++) begin
            if (y >= 0) begin
                x_next = x + (y >>> i);
                y_next = y - (x >>> i);
                z      = z + angles[i];
            end else begin
                x_next = x - (y >>> i);
                y_next = y + (x >>> i);
                z      = z - angles[i];
            end
            x = x_next;
            y = y_next;
        end
        return z[15:0];
    endfunction

    function automatic int fold_angle(logic [15:0] angle);
        int value;
        value = int'(signed'(angle));
        if (value >= 16384)
            return value - 32768;
        if (value < -16384)
            return value + 32768;
        return value;
    endfunction

    // Lock count after one dump
    function automatic int next_lock_count(int count, logic [15:0] prompt_i, logic [15:0] prompt_q,
                                           bit pilot_valid, int threshold);
        logic [15:0] angle;
        int          error;
        angle = cordic_angle(prompt_i, prompt_q);
        error = pilot_valid ? int'(signed'(angle)) : fold_angle(angle);
        if (error < 0)
            error = -error;
        if (error < threshold)
            return (count < 15) ? count + 1 : 15;
        return 0;
    endfunction

    // Hash for bench-made sample streams
    function automatic bit [31:0] mix32(bit [31:0] value);
        value = value + 32'h9E37_79B9;
        value = (value ^ (value >> 16)) * 32'h85EB_CA6B;
        value = (value ^ (value >> 13)) * 32'hC2B2_AE35;
        return value ^ (value >> 16);
    endfunction

    // ========================================================================
    // Model results
    // ========================================================================

    // One loop dump, its end as a SAMPLE_COUNT, and the data bit it gave
    typedef struct packed {
        longint      end_count;
        logic [31:0] carrier;
        logic [31:0] code;
        logic [15:0] prompt_i;
        logic [15:0] prompt_q;
        logic        pilot_valid;
        logic        exact;
        logic        contention_free;
        logic        data_bit;
    } dump_t;

    // One code period end; flags [0] pilot valid, [1] data valid, [2] pilot frozen, [3] data frozen
    typedef struct packed {
        longint      end_count;
        logic [6:0]  best_pilot;
        logic [4:0]  best_data;
        logic [3:0]  flags;
    } period_t;

    // One record stream as seen at the port
    class record_stream;
        realtime     strobe_time;
        longint      strobe_cycle;
        longint      latency;
        longint      valid_count;
        logic [31:0] words [CHANNELS][RECORD_WORDS];

        function logic [31:0] epoch_count();
            return words[0][2];
        endfunction
    endclass

endpackage
