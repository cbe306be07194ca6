`timescale 1ns/1ps
// Self-checking top-level testbench of Valaam-COR.
//
// The bench drives the ports of vcor_top and keeps its own reference, written from the interface document: it records
// every sample it drove, cuts each count to the window that the sweep gives it, normalizes with the document's integer
// arithmetic and the tables it loaded, and checks every result beat as a member of its integration's set, exactly
// once, with its value and flags. Inputs change on the falling edge and everything is sampled on the rising edge, so
// cycle c below is the c-th rising edge, as seen at the ports.
module vcor_tb;

    import vcor_tb_pkg::*;

    // flag states of the reference: known value, unknown but constant, or changing once within the readout
    localparam int FLAG_ZERO = 0;
    localparam int FLAG_ONE = 1;
    localparam int FLAG_UNKNOWN = 2;
    localparam int FLAG_CHANGING = 3;

    // flags of a beat as checked: table, then the sticky spacing, overrun and packet bits
    localparam int FLAG_TABLE = 0;
    localparam int STICKY_SPACING = 0;
    localparam int STICKY_OVERRUN = 1;
    localparam int STICKY_PACKET = 2;

    // latency of the link as the bench allows it: a configuration word acts within this many cycles of its transfer
    localparam int LINK_CYCLES = 16;

    // latest cycle after its marker at which a readout begins and reads its controls
    localparam int READOUT_START = 8;

    // the reference waits for the last power window (receiver 31) before it predicts the beats
    localparam int PREDICT_DELAY = 32;

    // A marker acts on the readout this many cycles after it is at the port. The result FIFO and the output register
    // hold this many beats, and a beat that enters the FIFO in cycle c is at the port in c + 1 at the earliest.
    localparam int MARKER_ACTS = 3;
    localparam int FIFO_BEATS = 17;

    // a beat is issued at most 14 cycles before it enters the FIFO, and leaves it within 18 cycles with res_ready high
    localparam int ISSUE_SPAN = 14 + FIFO_BEATS + 1;

    // outcomes of a marker for the readout before it
    localparam int OVERRUN_NONE = 0;
    localparam int OVERRUN_SURE = 1;
    localparam int OVERRUN_UNKNOWN = 2;
    localparam int OVERRUN_PENDING = 3;

    // a counter left unswept for longer than this has no defined count
    localparam int UNSWEPT_LIMIT = 1023;

    // grid writes accepted this close to a marker may still land in a readout that begins with an overrun
    localparam int GRID_MARGIN = 64;

    // wrong values shown one by one for each integration
    localparam int WRONG_SHOWN = 4;

    localparam int READOUT_LIMIT = 1200;
    localparam int HISTORY_WORDS = 4096;
    localparam longint HISTORY_CYCLES = longint'(HISTORY_WORDS) * 32;
    localparam int RECORDS = 8;
    localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

    // ports
    logic         clk;
    logic         rst_n;
    logic [127:0] smp_data;
    logic         smp_frame;
    logic [255:0] snp_in_data;
    logic         snp_in_valid;
    logic [255:0] snp_out_data;
    logic         snp_out_valid;
    logic [31:0]  cfg_data;
    logic         cfg_valid;
    logic         cfg_ready;
    logic [63:0]  res_data;
    logic         res_valid;
    logic         res_ready;
    logic         scan_en;
    logic         test_mode;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;

    vcor_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .smp_data      (smp_data),
        .smp_frame     (smp_frame),
        .snp_in_data   (snp_in_data),
        .snp_in_valid  (snp_in_valid),
        .snp_out_data  (snp_out_data),
        .snp_out_valid (snp_out_valid),
        .cfg_data      (cfg_data),
        .cfg_valid     (cfg_valid),
        .cfg_ready     (cfg_ready),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clock
    real period_ns;

    initial begin
        clk = 1'b0;
        period_ns = 1.0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------------------------------------------
    // Run state and errors

    string  test_name = "workload";
    int     seed = 1;
    longint cyc = 0;
    int     errors = 0;
    longint cycle_limit = 400000;
    longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

    function automatic int unsigned rnd();
        rng_state = xorshift(rng_state);
        return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function automatic int rnd_range(int low, int high);
        return low + int'(rnd() % (high - low + 1));
    endfunction

    function automatic void finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("ERROR cycle %0d: %s", cyc, message);
        if (errors == 200) begin
            $display("too many errors, stopping");
            finish_run();
        end
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Stimulus controls, set by the test program before it drives a cycle

    bit        reset_drive = 1'b1;

    // sample generator
    bit        samples_zero = 1'b0;
    int        common_class[RECEIVERS];
    int        magnitude_class[RECEIVERS];
    int        copy_of[RECEIVERS];
    bit [31:0] copy_negated = '0;
    bit [31:0] negated_mask = '0;
    bit [31:0] common_quarter = '0;
    bit [31:0] common_half = '0;
    bit [31:0] common_most = '0;
    bit [31:0] magnitude_quarter = '0;
    bit [31:0] magnitude_half = '0;
    bit [31:0] magnitude_most = '0;
    bit [31:0] magnitude_always = '0;
    bit [31:0] magnitude_graded = '0;
    int        magnitude_level[RECEIVERS];
    int        graded_receivers = RECEIVERS;
    bit [31:0] probe_mask = '0;
    longint    burst_start = -1;
    int        burst_length[RECEIVERS];
    bit [31:0] burst_negative = '0;
    longint    probe_start[$];
    longint    probe_end[$];

    // markers, snapshot, configuration and result handshake
    longint    marker_queue[$];
    bit        snapshot_random = 1'b1;
    longint    snapshot_valid_from = -1;
    longint    snapshot_valid_to = -1;
    longint    snapshot_probe_cycle = -1;
    bit [255:0] snapshot_probe_data = '0;
    int        cfg_queue[$];
    int        cfg_percent = 100;
    int        ready_percent = 100;
    int        ready_force = -1;

    function automatic void set_classes();
        common_quarter = '0;
        common_half = '0;
        common_most = '0;
        magnitude_quarter = '0;
        magnitude_half = '0;
        magnitude_most = '0;
        magnitude_always = '0;
        magnitude_graded = '0;
        for (int r = 0; r < RECEIVERS; r++) begin
            common_quarter[r] = (common_class[r] == 1);
            common_half[r] = (common_class[r] == 2);
            common_most[r] = (common_class[r] == 3);
            magnitude_quarter[r] = (magnitude_class[r] == 0);
            magnitude_half[r] = (magnitude_class[r] == 1);
            magnitude_most[r] = (magnitude_class[r] == 2);
            magnitude_always[r] = (magnitude_class[r] == 3);
            magnitude_graded[r] = (magnitude_class[r] == 5);
        end
    endfunction

    function automatic void random_classes();
        for (int r = 0; r < RECEIVERS; r++) begin
            common_class[r] = rnd_range(0, 3);
            magnitude_class[r] = rnd_range(0, 2);
            copy_of[r] = -1;
        end
        negated_mask = rnd();
        copy_negated = '0;
        set_classes();
    endfunction

    function automatic bit probed(longint c);
        for (int i = 0; i < probe_start.size(); i++)
            if (c >= probe_start[i] && c < probe_end[i])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void make_sample(output bit [31:0] sign, output bit [31:0] magnitude);
        bit [31:0] first;
        bit [31:0] second;
        bit [31:0] take;
        bit        common;
        first = rnd();
        second = rnd();
        common = rnd() & 1;
        take = (first & second & common_quarter) | (first & common_half) | ((first | second) & common_most);
        sign = (take & ({32{common}} ^ negated_mask)) | (~take & rnd());
        first = rnd();
        second = rnd();
        magnitude = (first & second & magnitude_quarter) | (first & magnitude_half)
                  | ((first | second) & magnitude_most) | magnitude_always;

        // Class 5: magnitude set with probability magnitude_level / 64. The loop runs to a variable so that Verilator
        // keeps it rolled.
        if (magnitude_graded != 0)
            for (int r = 0; r < graded_receivers; r++)
                if (magnitude_graded[r])
                    magnitude[r] = (rnd() % 64) < magnitude_level[r];
    endfunction

    function automatic void drive_samples();
        bit [31:0] sign0;
        bit [31:0] magnitude0;
        bit [31:0] sign1;
        bit [31:0] magnitude1;
        if (samples_zero) begin
            sign0 = '0;
            magnitude0 = '0;
            sign1 = '0;
            magnitude1 = '0;
        end else begin
            make_sample(sign0, magnitude0);
            make_sample(sign1, magnitude1);
            for (int r = 0; r < RECEIVERS; r++) begin
                if (copy_of[r] >= 0) begin
                    sign0[r] = sign0[copy_of[r]] ^ copy_negated[r];
                    sign1[r] = sign1[copy_of[r]] ^ copy_negated[r];
                    magnitude0[r] = magnitude0[copy_of[r]];
                    magnitude1[r] = magnitude1[copy_of[r]];
                end
            end
        end
        if (burst_start >= 0)
            for (int r = 0; r < RECEIVERS; r++)
                for (int k = 0; k < 2; k++)
                    if (2 * (cyc - burst_start) + k >= 0 && 2 * (cyc - burst_start) + k < burst_length[r]) begin
                        if (k == 0) begin
                            sign0[r] = burst_negative[r];
                            magnitude0[r] = 1'b1;
                        end else begin
                            sign1[r] = burst_negative[r];
                            magnitude1[r] = 1'b1;
                        end
                    end
        if (probed(cyc)) begin
            sign0 |= probe_mask;
            sign1 |= probe_mask;
            magnitude0 |= probe_mask;
            magnitude1 |= probe_mask;
        end
        for (int r = 0; r < RECEIVERS; r++)
            smp_data[4 * r +: 4] = {magnitude1[r], sign1[r], magnitude0[r], sign0[r]};
    endfunction

    function automatic void drive_cycle();
        rst_n = reset_drive;
        drive_samples();
        while (marker_queue.size() > 0 && marker_queue[0] < cyc)
            void'(marker_queue.pop_front());
        smp_frame = (marker_queue.size() > 0 && marker_queue[0] == cyc);

        if (snapshot_probe_cycle >= 0 && cyc >= snapshot_probe_cycle - 6 && cyc <= snapshot_probe_cycle + 6) begin
            snp_in_valid = (cyc == snapshot_probe_cycle);
            snp_in_data = (cyc == snapshot_probe_cycle) ? snapshot_probe_data : '0;
        end else begin
            snp_in_valid = snapshot_random ? rnd() & 1 : 1'b0;
            if (cyc >= snapshot_valid_from && cyc <= snapshot_valid_to)
                snp_in_valid = 1'b1;
            for (int i = 0; i < 8; i++)
                snp_in_data[32 * i +: 32] = rnd();
        end

        cfg_valid = (cfg_queue.size() > 0) && (rnd_range(0, 99) < cfg_percent);
        cfg_data = cfg_valid ? cfg_queue[0] : rnd();

        if (ready_force >= 0)
            res_ready = ready_force[0];
        else
            res_ready = (rnd_range(0, 99) < ready_percent);
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Sample history: one bit series per receiver for signs and magnitudes, sample n at bit n % 64 of word n / 64

    longint unsigned history_sign[RECEIVERS][HISTORY_WORDS];
    longint unsigned history_magnitude[RECEIVERS][HISTORY_WORDS];

    function automatic void record_samples(logic [127:0] word);
        int     index;
        int     position;
        longint sample;
        sample = 2 * cyc;
        index = int'((sample >> 6) % HISTORY_WORDS);
        position = int'(sample & 63);
        for (int r = 0; r < RECEIVERS; r++) begin
            if (position == 0) begin
                history_sign[r][index] = '0;
                history_magnitude[r][index] = '0;
            end
            history_sign[r][index] |= longint'({word[4 * r + 2], word[4 * r]}) << position;
            history_magnitude[r][index] |= longint'({word[4 * r + 3], word[4 * r + 1]}) << position;
        end
    endfunction

    function automatic bit window_kept(longint first);
        if (first < cyc - HISTORY_CYCLES + 64) begin
            fail($sformatf("bench: window from cycle %0d is no longer in the sample history", first));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic longint unsigned window_mask(longint word, longint first_sample, longint end_sample);
        longint unsigned mask;
        mask = '1;
        if (word == (first_sample >> 6))
            mask = mask << (first_sample & 63);
        if (word == ((end_sample - 1) >> 6) && ((end_sample - 1) & 63) != 63)
            mask = mask & ((64'd1 << (((end_sample - 1) & 63) + 1)) - 1);
        return mask;
    endfunction

    // correlation count of receivers a and b over the cycles [first, last)
    function automatic int correlation_sum(int a, int b, int lag, longint first, longint last);
        longint          first_sample;
        longint          end_sample;
        int              sum;
        int              index;
        int              earlier;
        longint unsigned mask;
        longint unsigned magnitude_b;
        longint unsigned sign_b;
        longint unsigned nonzero;
        longint unsigned negative;
        if (last <= first || !window_kept(first))
            return 0;
        first_sample = 2 * first;
        end_sample = 2 * last;
        sum = 0;
        for (longint word = first_sample >> 6; word <= (end_sample - 1) >> 6; word++) begin
            index = int'(word % HISTORY_WORDS);
            mask = window_mask(word, first_sample, end_sample);
            if (lag == 0) begin
                magnitude_b = history_magnitude[b][index];
                sign_b = history_sign[b][index];
            end else begin
                earlier = (index + HISTORY_WORDS - 1) % HISTORY_WORDS;
                magnitude_b = (history_magnitude[b][index] << 1) | (history_magnitude[b][earlier] >> 63);
                sign_b = (history_sign[b][index] << 1) | (history_sign[b][earlier] >> 63);
            end
            nonzero = history_magnitude[a][index] & magnitude_b & mask;
            negative = nonzero & (history_sign[a][index] ^ sign_b);
            sum += $countones(nonzero) - 2 * $countones(negative);
        end
        return sum;
    endfunction

    // magnitude or sign count of one receiver over the cycles [first, last)
    function automatic longint power_sum(int r, bit magnitude, longint first, longint last);
        longint first_sample;
        longint end_sample;
        longint sum;
        int     index;
        if (last <= first || !window_kept(first))
            return 0;
        first_sample = 2 * first;
        end_sample = 2 * last;
        sum = 0;
        for (longint word = first_sample >> 6; word <= (end_sample - 1) >> 6; word++) begin
            index = int'(word % HISTORY_WORDS);
            if (magnitude)
                sum += $countones(history_magnitude[r][index] & window_mask(word, first_sample, end_sample));
            else
                sum += $countones(history_sign[r][index] & window_mask(word, first_sample, end_sample));
        end
        return sum;
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Baseline map: beat index of each (a, b, lag), and the receivers of each count

    int index_of_pair[RECEIVERS][RECEIVERS][2];
    int count_a[COUNTS];
    int count_b[COUNTS];

    function automatic void build_map();
        int index;
        for (int a = 0; a < RECEIVERS; a++)
            for (int b = 0; b < RECEIVERS; b++) begin
                index_of_pair[a][b][0] = -1;
                index_of_pair[a][b][1] = -1;
            end
        for (int p = 0; p < PARTITIONS; p++)
            for (int q = 0; q < PAIRS; q++)
                for (int lag = 0; lag < 2; lag++) begin
                    index = p * COUNTERS + 2 * q + lag;
                    count_a[index] = receiver_of(p, slot_x(q));
                    count_b[index] = receiver_of(p, slot_y(q));
                    if (index_of_pair[count_a[index]][count_b[index]][lag] != -1)
                        fail("bench: baseline map counts a pair twice");
                    index_of_pair[count_a[index]][count_b[index]][lag] = index;
                end
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Reference state of the block

    bit     model_on = 1'b0;
    bit     in_reset = 1'b0;
    bit     reset_seen = 1'b0;
    bit     rst_previous = 1'b1;
    longint reset_start = -100;
    longint reset_release = -100;
    longint first_reset_start = NEVER;
    longint drop_records_at = -1;

    int     markers_seen = 0;
    longint last_marker = -1;
    longint last_spacing = -1;
    longint sweep_restart = 0;
    longint window_start[COUNTERS];

    int     sticky_state[3];
    longint sticky_unsure_until[3];

    // tables and registers as written
    int     grid_now[GRID_WORDS];
    bit     grid_known[GRID_WORDS];
    int     table_now[TABLE_WORDS];
    bit     table_known[TABLE_WORDS];
    int     recip_now = 0;
    int     recip_before = 0;
    longint recip_written = -100;
    longint grid_changed = -100;
    longint entry_changed = -100;

    // grid writes in the order the reference made them, for readouts that take writes while they run
    int     grid_log_address[$];
    int     grid_log_value[$];
    int     grid_log_before[$];
    longint grid_log_cycle[$];

    // link decoder of the reference
    int     link_word[$];
    longint link_accepted[$];
    int     decode_data = 0;
    int     decode_opcode = 0;
    int     decode_left = 0;
    int     decode_address = 0;
    longint packet_header_low[$];
    longint packet_header_high[$];
    longint packet_last_low[$];
    longint packet_last_high[$];
    int     words_accepted = 0;
    longint last_word_accepted = -1;
    longint accept_cycle[$];

    // one record per reported integration
    bit     rec_active[RECORDS];
    bit     rec_predicted[RECORDS];
    bit     rec_done[RECORDS];
    int     rec_number[RECORDS];
    longint rec_marker[RECORDS];
    longint rec_previous[RECORDS];
    int     rec_count[RECORDS][COUNTS];
    longint rec_window_start[RECORDS][COUNTERS];
    longint rec_window_end[RECORDS][COUNTERS];
    int     rec_expected[RECORDS][BEATS];
    int     rec_observed[RECORDS][BEATS];
    bit     rec_seen[RECORDS][BEATS];
    int     rec_seen_count[RECORDS];
    bit     rec_spacing_flag[RECORDS];
    int     rec_mantissa[RECORDS];
    int     rec_shift[RECORDS];
    int     rec_grid[RECORDS][GRID_WORDS];
    int     rec_table[RECORDS][TABLE_WORDS];
    int     rec_ratio[RECORDS][RECEIVERS];
    int     rec_flag_state[RECORDS][4];
    int     rec_flag_last[RECORDS][4];
    int     rec_flag_changes[RECORDS][4];
    int     rec_table_flagged[RECORDS];
    longint rec_last_beat[RECORDS];
    bit     rec_ready_low[RECORDS];
    int     rec_overrun[RECORDS];
    bit     rec_cut[RECORDS];
    bit     rec_cut_full[RECORDS];
    bit     rec_cut_free[RECORDS];
    longint rec_cut_at[RECORDS];
    bit     rec_overrun_fresh[RECORDS];
    bit     rec_previous_complete[RECORDS];
    int     rec_overrun_flagged[RECORDS];
    int     rec_wrong[RECORDS];
    int     rec_flag_wrong[RECORDS][4];
    int     rec_log_marker[RECORDS];
    bit     rec_grid_near[RECORDS];
    bit     rec_progressive[RECORDS];
    int     rec_log_start[RECORDS];
    int     rec_log_next[RECORDS];
    int     rec_after_next[RECORDS];
    bit     rec_judge_previous[RECORDS];
    int     rec_previous_missing[RECORDS];

    // back-pressure history, for overruns that find the FIFO full of the ended readout's own beats, and whether
    // the FIFO has been seen empty with res_ready high in every cycle since
    longint ready_low_run = 0;
    bit     flow_empty = 1'b0;

    logic [63:0] waiting_beat[$];
    longint      waiting_cycle[$];

    // figures and facts for the tests
    int     readout_longest = 0;
    int     last_done_number = 0;
    int     first_reported = -1;
    bit     first_reported_flag = 1'b0;
    longint done_cycle[int];
    int     done_readout[int];
    int     spacing_flag_of[int];

    function automatic string flag_name(int f);
        case (f)
            0: return "table";
            1: return "sticky spacing";
            2: return "sticky overrun";
            default: return "sticky packet";
        endcase
    endfunction

    function automatic int slot_of_number(int number);
        for (int s = 0; s < RECORDS; s++)
            if (rec_active[s] && (rec_number[s] & 255) == number)
                return s;
        return -1;
    endfunction

    function automatic int slot_of_full(int number);
        for (int s = 0; s < RECORDS; s++)
            if (rec_active[s] && rec_number[s] == number)
                return s;
        return -1;
    endfunction

    function automatic bit readout_busy();
        for (int s = 0; s < RECORDS; s++)
            if (rec_active[s] && !rec_done[s] && !rec_cut[s] && rec_overrun[s] != OVERRUN_SURE)
                return 1'b1;
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Normalization of the reference

    function automatic int grid_point(int s, int r, int t);
        return rec_grid[s][32 * r + t] & 17'h1ffff;
    endfunction

    // grid cell (cr, ct) and fractions (fr, ft) of a count in record s
    function automatic void cell_fractions(int s, int count, int ta, int tb, output int cr, output int fr,
                                           output int ct, output int ft);
        longint magnitude;
        longint rho;
        longint u;
        int     tm;
        magnitude = (count < 0) ? -longint'(count) : longint'(count);
        rho = scale(magnitude, rec_mantissa[s], rec_shift[s]);
        u = rho * 31;
        cr = int'(u >>> 16);
        fr = int'((u >>> 8) & 255);
        tm = (ta + tb) >>> 1;
        ct = tm >>> 8;
        ft = tm & 255;
        if (ct > 30) begin
            ct = 30;
            ft = 256;
        end
    endfunction

    function automatic int interpolate(int count, longint g00, longint g10, longint g01, longint g11, int fr, int ft);
        longint a0;
        longint a1;
        longint y;
        a0 = g00 + (((g10 - g00) * fr) >>> 8);
        a1 = g01 + (((g11 - g01) * fr) >>> 8);
        y = a0 + (((a1 - a0) * ft) >>> 8);
        return (count < 0) ? -int'(y) : int'(y);
    endfunction

    function automatic int coefficient_of(int s, int count, int ta, int tb);
        int cr;
        int fr;
        int ct;
        int ft;
        cell_fractions(s, count, ta, tb, cr, fr, ct, ft);
        return interpolate(count, grid_point(s, cr, ct), grid_point(s, cr + 1, ct), grid_point(s, cr, ct + 1),
                           grid_point(s, cr + 1, ct + 1), fr, ft);
    endfunction

    function automatic int ratio_in(int s, longint magnitude);
        return ratio_of(magnitude, rec_mantissa[s], rec_shift[s], rec_table[s]);
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Sticky bits of the reference

    function automatic void sticky_event(int bit_index, int value, longint high);
        if (sticky_state[bit_index] == value && sticky_unsure_until[bit_index] < cyc)
            return;
        sticky_state[bit_index] = value;
        if (high > sticky_unsure_until[bit_index])
            sticky_unsure_until[bit_index] = high;

        // readouts in progress may see either value from now on
        for (int s = 0; s < RECORDS; s++)
            if (rec_active[s] && !rec_done[s] && rec_flag_state[s][bit_index + 1] != value)
                rec_flag_state[s][bit_index + 1] = FLAG_CHANGING;
    endfunction

    function automatic int sticky_for_record(int bit_index);
        if (cyc <= sticky_unsure_until[bit_index])
            return FLAG_CHANGING;
        return sticky_state[bit_index];
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Link decoder of the reference

    function automatic void table_write(bit grid, int address, int word, longint low);
        bit changed;
        bit taken;
        int old_word;
        if (grid) begin
            old_word = grid_now[address];
            changed = !grid_known[address] || grid_now[address] != word;
            grid_now[address] = word;
            grid_known[address] = 1'b1;
        end else begin
            changed = !table_known[address] || table_now[address] != (word & 28'hfffffff);
            table_now[address] = word & 28'hfffffff;
            table_known[address] = 1'b1;
        end

        // A readout that began with an overrun takes the write and flags its later beats. Its ratios were made from
        // the table as it began, and its coefficients read the grid points as they are written.
        taken = 1'b0;
        for (int s = 0; s < RECORDS; s++)
            if (rec_active[s] && !rec_done[s] && !rec_cut[s]
                && (rec_overrun[s] == OVERRUN_SURE || rec_overrun[s] == OVERRUN_UNKNOWN)) begin
                if (rec_flag_state[s][FLAG_TABLE] != FLAG_ONE)
                    rec_flag_state[s][FLAG_TABLE] = FLAG_CHANGING;
                taken = 1'b1;
            end

        if (changed) begin
            if (markers_seen >= 2 && low <= last_marker + LINK_CYCLES && !taken && !in_reset)
                fail($sformatf("bench: table write accepted at %0d too near the marker at %0d", low, last_marker));
            if (grid) begin
                grid_log_address.push_back(address);
                grid_log_value.push_back(word);
                grid_log_before.push_back(old_word);
                grid_log_cycle.push_back(cyc);
                grid_changed = cyc;
            end else begin
                entry_changed = cyc;
            end
        end
    endfunction

    function automatic void decode_word(int word, longint accepted);
        longint high;
        int     address;
        high = cyc + LINK_CYCLES;
        if (!decode_data) begin
            decode_opcode = (word >> 28) & 15;
            decode_left = (word >> 16) & 12'hfff;
            decode_address = word & 16'hffff;
            if (decode_opcode < OP_REGISTER || decode_opcode > OP_TABLE) begin
                sticky_event(STICKY_PACKET, FLAG_ONE, high);
                return;
            end
            if (decode_left == 0)
                return;
            decode_data = 1;
            if (decode_opcode != OP_REGISTER) begin
                packet_header_low.push_back(accepted);
                packet_header_high.push_back(high);
                packet_last_low.push_back(NEVER);
                packet_last_high.push_back(NEVER);
            end
            return;
        end

        address = decode_address;
        decode_address++;
        decode_left--;
        case (decode_opcode)
            OP_REGISTER: begin
                if (address == REG_RECIP) begin
                    if ((word & 32'h003f_ffff) != recip_now) begin
                        recip_before = recip_now;
                        recip_now = word & 32'h003f_ffff;
                        recip_written = cyc;
                    end
                end else if (address == REG_CLEAR) begin
                    for (int i = 0; i < 3; i++)
                        if (word[i])
                            sticky_event(i, FLAG_ZERO, high);
                end else begin
                    sticky_event(STICKY_PACKET, FLAG_ONE, high);
                end
            end
            OP_GRID: begin
                if (address < GRID_WORDS)
                    table_write(1'b1, address, word, accepted);
                else
                    sticky_event(STICKY_PACKET, FLAG_ONE, high);
            end
            default: begin
                if (address < TABLE_WORDS)
                    table_write(1'b0, address, word, accepted);
                else
                    sticky_event(STICKY_PACKET, FLAG_ONE, high);
            end
        endcase
        if (decode_left == 0) begin
            decode_data = 0;
            if (decode_opcode != OP_REGISTER) begin
                packet_last_low[packet_last_low.size() - 1] = accepted;
                packet_last_high[packet_last_high.size() - 1] = high;
            end
        end
    endfunction

    // words wait in order while a table write waits for the readout
    function automatic void run_link();
        while (link_word.size() > 0) begin
            if (decode_data && decode_opcode != OP_REGISTER && readout_busy())
                return;
            decode_word(link_word[0], link_accepted[0]);
            void'(link_word.pop_front());
            void'(link_accepted.pop_front());
        end
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Records

    // totals of the wrong values and flags that were not shown one by one
    function automatic void report_wrong(int s);
        if (rec_wrong[s] > WRONG_SHOWN)
            fail($sformatf("integration %0d: %0d beats with a wrong value in all", rec_number[s], rec_wrong[s]));
        for (int f = 0; f < 4; f++)
            if (rec_flag_wrong[s][f] > 2)
                fail($sformatf("integration %0d: %0d beats with a wrong %s flag in all", rec_number[s],
                               rec_flag_wrong[s][f], flag_name(f)));
    endfunction

    function automatic void close_record(int s, bit at_end);
        int missing;
        int next;
        missing = BEATS - rec_seen_count[s];
        next = slot_of_full(rec_number[s] + 1);
        if (missing > 0) begin
            if (at_end || !rec_cut[s]) begin
                fail($sformatf("integration %0d ended with %0d of its %0d beats missing",
                               rec_number[s], missing, BEATS));
            end else begin
                if (next >= 0 && rec_overrun[next] == OVERRUN_NONE)
                    fail($sformatf("integration %0d lost %0d beats with no overrun", rec_number[s], missing));
                if (next >= 0 && rec_overrun[next] == OVERRUN_UNKNOWN) begin
                    rec_judge_previous[next] = 1'b1;
                    rec_previous_missing[next] = missing;
                end
            end
        end else if (rec_cut[s] && next >= 0 && rec_overrun[next] == OVERRUN_UNKNOWN) begin
            rec_previous_complete[next] = 1'b1;
        end
        if (rec_cut[s] && rec_after_next[s] > FIFO_BEATS)
            fail($sformatf("integration %0d sent %0d beats after the marker that ended its readout acted, more than %0d",
                           rec_number[s], rec_after_next[s], FIFO_BEATS));

        // Back-pressure had filled the FIFO and the output register with this readout's beats, so all of them
        // leave after the overrun.
        if (rec_cut[s] && rec_cut_full[s] && !at_end && rec_after_next[s] != FIFO_BEATS)
            fail($sformatf("integration %0d kept %0d beats through an overrun with a full FIFO, expected %0d",
                           rec_number[s], rec_after_next[s], FIFO_BEATS));
        report_wrong(s);
        rec_active[s] = 1'b0;
    endfunction

    function automatic void drop_records();
        for (int s = 0; s < RECORDS; s++) begin
            if (rec_active[s])
                report_wrong(s);
            rec_active[s] = 1'b0;
        end
        waiting_beat.delete();
        waiting_cycle.delete();
    endfunction

    // The marker at cycle m ends integration markers_seen. Counter k's count runs from its last sweep before the
    // previous marker to its last sweep before this one; the sweep restarts at each marker.
    function automatic void take_marker();
        longint m;
        longint first;
        longint window_end[COUNTERS];
        longint spacing;
        bit     out_of_range;
        bit     changed;
        int     s;
        int     previous;
        m = cyc;
        markers_seen++;

        for (int k = 0; k < COUNTERS; k++) begin
            first = sweep_restart + 2 * k;
            if (first < m) begin
                window_end[k] = first + FRAME * ((m - 1 - first) / FRAME);
                if (markers_seen >= 2 && first - window_start[k] > UNSWEPT_LIMIT)
                    fail($sformatf("bench: counter %0d unswept for %0d cycles before %0d, so its count is not defined", k,
                                   first - window_start[k], first));
            end else begin
                window_end[k] = window_start[k];
            end
        end

        if (markers_seen >= 2) begin
            spacing = m - last_marker;
            out_of_range = (spacing < SPACING_MIN) || (spacing > SPACING_MAX);
            changed = (markers_seen >= 3) && (spacing != last_spacing);
            s = markers_seen % RECORDS;
            if (rec_active[s])
                close_record(s, 1'b1);

            rec_active[s] = 1'b1;
            rec_predicted[s] = 1'b0;
            rec_done[s] = 1'b0;
            rec_number[s] = markers_seen;
            rec_marker[s] = m;
            rec_previous[s] = last_marker;
            rec_seen_count[s] = 0;
            rec_spacing_flag[s] = (markers_seen == 2) || changed || out_of_range;
            spacing_flag_of[markers_seen] = rec_spacing_flag[s];
            rec_table_flagged[s] = 0;
            rec_last_beat[s] = -1;
            rec_ready_low[s] = 1'b0;
            rec_cut[s] = 1'b0;
            rec_cut_full[s] = 1'b0;
            rec_cut_free[s] = 1'b0;
            rec_cut_at[s] = NEVER;
            rec_overrun_fresh[s] = 1'b0;
            rec_previous_complete[s] = 1'b0;
            rec_overrun_flagged[s] = 0;
            rec_wrong[s] = 0;
            rec_after_next[s] = 0;
            rec_judge_previous[s] = 1'b0;
            rec_previous_missing[s] = 0;
            for (int i = 0; i < BEATS; i++)
                rec_seen[s][i] = 1'b0;
            rec_flag_state[s][FLAG_TABLE] = FLAG_ZERO;
            for (int f = 0; f < 4; f++) begin
                rec_flag_last[s][f] = -1;
                rec_flag_changes[s][f] = 0;
                rec_flag_wrong[s][f] = 0;
            end

            // counts
            for (int k = 0; k < COUNTERS; k++) begin
                rec_window_start[s][k] = window_start[k];
                rec_window_end[s][k] = window_end[k];
            end
            for (int i = 0; i < COUNTS; i++)
                rec_count[s][i] = correlation_sum(count_a[i], count_b[i], (i % COUNTERS) % 2,
                                                  window_start[i % COUNTERS], window_end[i % COUNTERS]);

            // controls latched at the marker
            if (recip_written > m - LINK_CYCLES && recip_written < m && recip_before != recip_now)
                fail($sformatf("bench: RECIP written at %0d too near the marker at %0d", recip_written, m));
            rec_mantissa[s] = recip_now & 16'hffff;
            rec_shift[s] = (recip_now >> 16) & 6'h3f;
            if (entry_changed >= m - LINK_CYCLES)
                fail($sformatf("bench: table changed at %0d too near the marker at %0d", entry_changed, m));
            rec_grid_near[s] = (grid_changed >= m - LINK_CYCLES);
            rec_log_marker[s] = grid_log_address.size();
            rec_log_start[s] = rec_log_marker[s];
            rec_log_next[s] = rec_log_marker[s];
            rec_progressive[s] = 1'b0;
            for (int i = 0; i < GRID_WORDS; i++) begin
                if (!grid_known[i])
                    fail("bench: the grid is not loaded");
                rec_grid[s][i] = grid_now[i];
            end
            for (int i = 0; i < TABLE_WORDS; i++) begin
                if (!table_known[i])
                    fail("bench: the table is not loaded");
                rec_table[s][i] = table_now[i];
            end

            // overrun: a previous readout with beats still outstanding is judged when the marker acts
            previous = slot_of_full(markers_seen - 1);
            if (previous >= 0 && rec_seen_count[previous] < BEATS)
                rec_overrun[s] = OVERRUN_PENDING;
            else
                rec_overrun[s] = OVERRUN_NONE;
            if (changed || out_of_range)
                sticky_state[STICKY_SPACING] = FLAG_ONE;
            for (int i = 0; i < 3; i++)
                rec_flag_state[s][i + 1] = sticky_for_record(i);
            if (rec_overrun[s] == OVERRUN_NONE && rec_grid_near[s])
                fail($sformatf("bench: grid changed at %0d too near the marker at %0d", grid_changed, m));

            last_spacing = spacing;
        end

        for (int k = 0; k < COUNTERS; k++)
            window_start[k] = window_end[k];
        sweep_restart = m;
        last_marker = m;
    endfunction

    // A readout that begins with an overrun takes grid writes while it runs. Its grid starts from the points as they
    // stood GRID_MARGIN cycles before its marker, and later writes are applied as its beats show them.
    function automatic void begin_progressive(int s);
        int j;
        j = rec_log_marker[s];
        while (j > 0 && grid_log_cycle[j - 1] > rec_marker[s] - GRID_MARGIN) begin
            j--;
            rec_grid[s][grid_log_address[j]] = grid_log_before[j];
        end
        rec_log_start[s] = j;
        rec_log_next[s] = j;
        rec_progressive[s] = 1'b1;
    endfunction

    // The marker of record s acted MARKER_ACTS cycles after the port, and the beats of the previous readout seen
    // by the end of the next cycle decide whether it ended that readout. Every beat that entered the FIFO by then
    // reaches the port by now when the FIFO has been empty since res_ready last fell, and the FIFO holds at most
    // FIFO_BEATS beats, so more outstanding than that is an overrun. Otherwise the next integration's first beat
    // decides, and its other beats and the beats lost must agree.
    function automatic void judge_overrun(int s);
        int previous;
        int older;
        int remaining;
        int late;
        int outcome;
        bit was_zero;
        previous = slot_of_full(rec_number[s] - 1);
        remaining = (previous >= 0) ? BEATS - rec_seen_count[previous] : 0;
        late = (previous >= 0 && rec_last_beat[previous] == cyc) ? 1 : 0;
        if (remaining == 0)
            outcome = OVERRUN_NONE;
        else if (flow_empty || remaining + late > FIFO_BEATS)
            outcome = OVERRUN_SURE;
        else
            outcome = OVERRUN_UNKNOWN;
        rec_overrun[s] = outcome;
        was_zero = (sticky_state[STICKY_OVERRUN] == FLAG_ZERO) && (sticky_unsure_until[STICKY_OVERRUN] < cyc);

        if (outcome == OVERRUN_NONE) begin
            if (rec_grid_near[s])
                fail($sformatf("bench: grid changed too near the marker at %0d", rec_marker[s]));
        end else begin
            older = slot_of_full(rec_number[s] - 2);
            rec_cut[previous] = 1'b1;
            rec_cut_at[previous] = rec_marker[s];
            rec_cut_free[previous] = flow_empty;
            rec_cut_full[previous] = (ready_low_run >= 1000) && (older < 0 || !rec_cut[older])
                                  && (remaining + late > FIFO_BEATS);
            rec_after_next[previous] = late;
            if (outcome == OVERRUN_SURE)
                sticky_state[STICKY_OVERRUN] = FLAG_ONE;
            else if (sticky_state[STICKY_OVERRUN] != FLAG_ONE)
                sticky_state[STICKY_OVERRUN] = FLAG_UNKNOWN;
            rec_overrun_fresh[s] = was_zero;
            begin_progressive(s);
        end
        rec_flag_state[s][STICKY_OVERRUN + 1] = sticky_for_record(STICKY_OVERRUN);
    endfunction

    function automatic void judge_overruns();
        int s;
        int lowest;
        do begin
            s = -1;
            lowest = 0;
            for (int t = 0; t < RECORDS; t++)
                if (rec_active[t] && rec_overrun[t] == OVERRUN_PENDING && cyc >= rec_marker[t] + MARKER_ACTS + 1
                    && (s < 0 || rec_number[t] < lowest)) begin
                    s = t;
                    lowest = rec_number[t];
                end
            if (s >= 0)
                judge_overrun(s);
        end while (s >= 0);
    endfunction

    // Table flag: a table packet partly written when the readout of record s began. Data words that wait in the
    // link behind a readout are written once its last beat has been issued, which the port shows only when the
    // marker ended that readout.
    function automatic int table_flag_at_start(int s);
        longint m;
        longint last_low;
        bit     waiting;
        bit     surely;
        bit     maybe;
        m = rec_marker[s];
        surely = 1'b0;
        maybe = 1'b0;
        for (int i = 0; i < packet_header_low.size(); i++) begin
            last_low = packet_last_low[i];
            waiting = 1'b0;
            if (last_low == NEVER && i == packet_header_low.size() - 1 && decode_data
                && link_word.size() >= decode_left) begin
                last_low = link_accepted[decode_left - 1];
                waiting = 1'b1;
            end
            if (packet_last_high[i] < m || packet_header_low[i] > m + READOUT_START)
                continue;
            if (packet_header_high[i] <= m && last_low > m + READOUT_START)
                surely = 1'b1;
            else if (packet_header_high[i] <= m && waiting && rec_overrun[s] == OVERRUN_SURE)
                surely = 1'b1;
            else
                maybe = 1'b1;
        end
        if (surely)
            return FLAG_ONE;
        if (maybe)
            return FLAG_UNKNOWN;
        return FLAG_ZERO;
    endfunction

    function automatic void predict(int s);
        longint m;
        longint previous;
        longint magnitude;
        int     state;
        m = rec_marker[s];
        previous = rec_previous[s];
        for (int r = 0; r < RECEIVERS; r++) begin
            magnitude = power_sum(r, 1'b1, previous + r, m + r);
            rec_ratio[s][r] = ratio_in(s, magnitude);
            rec_expected[s][COUNTS + r] = rec_ratio[s][r];
            rec_expected[s][COUNTS + RECEIVERS + r] = int'(power_sum(r, 1'b0, previous + r, m + r));
        end
        for (int i = 0; i < COUNTS; i++)
            rec_expected[s][i] = coefficient_of(s, rec_count[s][i], rec_ratio[s][count_a[i]], rec_ratio[s][count_b[i]]);

        state = table_flag_at_start(s);
        if (rec_flag_state[s][FLAG_TABLE] == FLAG_CHANGING && state != FLAG_ONE)
            state = FLAG_CHANGING;
        rec_flag_state[s][FLAG_TABLE] = state;
        rec_predicted[s] = 1'b1;
    endfunction

    // A coefficient of a readout that takes grid writes reads each point as written up to some entry of the grid
    // log: no earlier entry than the beats before it in the stream read, and none accepted after it left.
    function automatic bit progressive_match(int s, int index, int value, longint received);
        int     count;
        int     cr;
        int     fr;
        int     ct;
        int     ft;
        int     address[4];
        longint point[4];
        bit     touched;
        int     j;
        count = rec_count[s][index];
        cell_fractions(s, count, rec_ratio[s][count_a[index]], rec_ratio[s][count_b[index]], cr, fr, ct, ft);
        address[0] = 32 * cr + ct;
        address[1] = 32 * (cr + 1) + ct;
        address[2] = 32 * cr + ct + 1;
        address[3] = 32 * (cr + 1) + ct + 1;
        for (int p = 0; p < 4; p++)
            point[p] = rec_grid[s][address[p]] & 17'h1ffff;
        if (interpolate(count, point[0], point[1], point[2], point[3], fr, ft) == value)
            return 1'b1;
        j = rec_log_next[s];
        while (j < grid_log_cycle.size() && grid_log_cycle[j] < received) begin
            touched = 1'b0;
            for (int p = 0; p < 4; p++)
                if (grid_log_address[j] == address[p]) begin
                    point[p] = grid_log_value[j] & 17'h1ffff;
                    touched = 1'b1;
                end
            j++;
            if (touched && interpolate(count, point[0], point[1], point[2], point[3], fr, ft) == value) begin
                while (rec_log_next[s] < j) begin
                    rec_grid[s][grid_log_address[rec_log_next[s]]] = grid_log_value[rec_log_next[s]];
                    rec_log_next[s]++;
                end
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void check_flag(int s, int f, bit value, int index);
        case (rec_flag_state[s][f])
            FLAG_ZERO, FLAG_ONE: begin
                if (value != rec_flag_state[s][f]) begin
                    rec_flag_wrong[s][f]++;
                    if (rec_flag_wrong[s][f] <= 2)
                        fail($sformatf("integration %0d beat %0d: %s flag %0d, expected %0d", rec_number[s], index,
                                       flag_name(f), value, rec_flag_state[s][f]));
                end
            end
            FLAG_UNKNOWN: begin
                rec_flag_state[s][f] = value;
                if (f == STICKY_OVERRUN + 1 && sticky_state[STICKY_OVERRUN] == FLAG_UNKNOWN
                    && rec_number[s] == markers_seen)
                    sticky_state[STICKY_OVERRUN] = value;
                if (f == STICKY_OVERRUN + 1 && rec_judge_previous[s] && !value)
                    fail($sformatf("integration %0d lost %0d beats with no overrun", rec_number[s] - 1,
                                   rec_previous_missing[s]));
                if (f == STICKY_OVERRUN + 1 && value && rec_overrun_fresh[s] && rec_previous_complete[s])
                    fail($sformatf("integration %0d: overrun bit set, but integration %0d lost no beat", rec_number[s],
                                   rec_number[s] - 1));
                rec_judge_previous[s] = 1'b0;
            end
            default: begin
                if (rec_flag_last[s][f] != -1 && rec_flag_last[s][f] != value) begin
                    rec_flag_changes[s][f]++;
                    if (rec_flag_changes[s][f] > 1)
                        fail($sformatf("integration %0d beat %0d: %s flag changed twice", rec_number[s], index,
                                       flag_name(f)));
                end
            end
        endcase
        rec_flag_last[s][f] = value;
    endfunction

    function automatic void check_beat(int s, logic [63:0] beat, longint received);
        int kind;
        int lag;
        int a;
        int b;
        int index;
        int value;
        bit right;
        kind = beat[63:62];
        lag = beat[61];
        a = beat[47:43];
        b = beat[42:38];
        value = beat[31:0];
        if (kind == KIND_COEFFICIENT)
            index = index_of_pair[a][b][lag];
        else
            index = (kind == KIND_RATIO ? COUNTS : COUNTS + RECEIVERS) + a;
        if (index < 0) begin
            fail($sformatf("integration %0d: coefficient beat names (%0d, %0d, lag %0d), which is no count",
                           rec_number[s], a, b, lag));
            return;
        end
        if (rec_seen[s][index]) begin
            fail($sformatf("integration %0d: beat %0d (kind %0d, a %0d, b %0d, lag %0d) sent twice", rec_number[s],
                           index, kind, a, b, lag));
            return;
        end
        rec_seen[s][index] = 1'b1;
        rec_seen_count[s]++;
        rec_observed[s][index] = value;
        rec_last_beat[s] = received;

        if (kind == KIND_COEFFICIENT && rec_progressive[s])
            right = progressive_match(s, index, value, received);
        else
            right = (value == rec_expected[s][index]);
        if (!right) begin
            rec_wrong[s]++;
            if (rec_wrong[s] <= WRONG_SHOWN)
                fail($sformatf("integration %0d: beat kind %0d a %0d b %0d lag %0d value %0d, expected %0d%s",
                               rec_number[s], kind, a, b, lag, value, rec_expected[s][index],
                               kind == KIND_COEFFICIENT ? $sformatf(" (count %0d)", rec_count[s][index]) : ""));
        end
        if (beat[60] != rec_spacing_flag[s])
            fail($sformatf("integration %0d beat %0d: spacing flag %0d, expected %0d", rec_number[s], index,
                           beat[60], rec_spacing_flag[s]));
        check_flag(s, FLAG_TABLE, beat[59], index);
        check_flag(s, STICKY_SPACING + 1, beat[58], index);
        check_flag(s, STICKY_OVERRUN + 1, beat[57], index);
        check_flag(s, STICKY_PACKET + 1, beat[56], index);
        if (beat[59])
            rec_table_flagged[s]++;
        if (beat[57])
            rec_overrun_flagged[s]++;

        if (rec_seen_count[s] == BEATS) begin
            rec_done[s] = 1'b1;
            last_done_number = rec_number[s];
            done_cycle[rec_number[s]] = received;
            done_readout[rec_number[s]] = int'(received - rec_marker[s]);
            if (!rec_ready_low[s]) begin
                if (received - rec_marker[s] > readout_longest)
                    readout_longest = int'(received - rec_marker[s]);
                if (received - rec_marker[s] > READOUT_LIMIT)
                    fail($sformatf("integration %0d: last beat %0d cycles after its marker, limit %0d",
                                   rec_number[s], received - rec_marker[s], READOUT_LIMIT));
            end
        end
    endfunction

    function automatic void receive_beat(logic [63:0] beat, longint received);
        int number;
        int s;
        number = beat[55:48];
        if (beat[37:32] != 0)
            fail($sformatf("beat %h: bits 37:32 are not 0", beat));
        if (beat[63:62] == 3) begin
            fail($sformatf("beat %h: kind 3", beat));
            return;
        end
        if (beat[63:62] != KIND_COEFFICIENT && (beat[61] || beat[42:38] != 0))
            fail($sformatf("beat %h: lag or b set on a receiver beat", beat));
        if (beat[63:62] == KIND_RATIO && beat[31:14] != 0)
            fail($sformatf("beat %h: ratio above 14 bits", beat));
        if (!model_on) begin
            fail($sformatf("beat %h before any reset", beat));
            return;
        end

        s = slot_of_number(number);
        if (s < 0) begin
            fail($sformatf("beat %h of integration %0d, which is not being read out", beat, number));
            return;
        end
        if (first_reported < 0) begin
            first_reported = rec_number[s];
            first_reported_flag = beat[60];
        end

        // stream order: every beat of an integration comes before the next integration's
        for (int t = 0; t < RECORDS; t++)
            if (rec_active[t] && rec_number[t] < rec_number[s])
                close_record(t, 1'b0);
        if (rec_cut[s]) begin
            rec_after_next[s]++;
            if (rec_cut_free[s] && received > rec_cut_at[s] + MARKER_ACTS + 1)
                fail($sformatf("integration %0d: beat at the port in cycle %0d, after the marker at %0d ended its readout",
                               rec_number[s], received, rec_cut_at[s]));
        end

        if (!rec_predicted[s]) begin
            waiting_beat.push_back(beat);
            waiting_cycle.push_back(received);
            return;
        end
        check_beat(s, beat, received);
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Reset of the reference

    function automatic void reset_begins();
        reset_start = cyc;
        if (first_reset_start == NEVER)
            first_reset_start = cyc;
        in_reset = 1'b1;
        drop_records_at = cyc + 2;
    endfunction

    // The link decodes every word it accepted up to t0 + 1 during the reset, and its state is reset in r + 1.
    function automatic void reset_ends();
        if (link_word.size() > 0)
            fail($sformatf("bench: %0d words accepted before the reset were never decoded", link_word.size()));
        link_word.delete();
        link_accepted.delete();
        decode_data = 0;
        flow_empty = 1'b0;
        in_reset = 1'b0;
        reset_release = cyc;
        reset_seen = 1'b1;
        model_on = 1'b1;
        markers_seen = 0;
        last_marker = -1;
        last_spacing = -1;
        sweep_restart = cyc;
        for (int k = 0; k < COUNTERS; k++)
            window_start[k] = cyc;
        for (int i = 0; i < 3; i++) begin
            sticky_state[i] = FLAG_ZERO;
            sticky_unsure_until[i] = -1;
        end
        recip_now = 0;
        recip_before = 0;
        recip_written = -100;
        packet_header_low.delete();
        packet_header_high.delete();
        packet_last_low.delete();
        packet_last_high.delete();
        first_reported = -1;
        last_done_number = 0;
        done_cycle.delete();
        done_readout.delete();
        spacing_flag_of.delete();
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Monitor

    logic [255:0] snapshot_data_history[8];
    bit           snapshot_valid_history[8];
    bit           reset_history[8];
    bit           hold_previous = 1'b0;
    logic [63:0]  hold_data;
    longint       snapshot_probe_out = -1;

    function automatic bit snapshot_passes(longint c);
        return snapshot_valid_history[(c - 3) % 8] && reset_history[(c - 4) % 8] && reset_history[(c - 3) % 8]
            && reset_history[(c - 2) % 8];
    endfunction

    function automatic void monitor_cycle();
        bit outputs_low;
        bit transfer;
        int s;

        // reset at the port
        if (!rst_n && rst_previous)
            reset_begins();
        if (rst_n && in_reset)
            reset_ends();
        rst_previous = rst_n;
        if (drop_records_at == cyc)
            drop_records();

        record_samples(smp_data);
        reset_history[cyc % 8] = rst_n;
        snapshot_valid_history[cyc % 8] = snp_in_valid;
        snapshot_data_history[cyc % 8] = snp_in_data;

        // outputs held low from t0 + 2 to r + 1, and the empty link ready again in r + 2
        outputs_low = (first_reset_start != NEVER) && (cyc >= reset_start + 2)
                   && (in_reset || cyc <= reset_release + 1);
        if (outputs_low && (cfg_ready !== 1'b0 || res_valid !== 1'b0 || snp_out_valid !== 1'b0))
            fail($sformatf("in reset: cfg_ready %b res_valid %b snp_out_valid %b", cfg_ready, res_valid,
                           snp_out_valid));
        if (reset_seen && !in_reset && cyc == reset_release + 2 && cfg_ready !== 1'b1)
            fail($sformatf("cfg_ready %b in r + 2 after the reset released in %0d, with the link empty", cfg_ready,
                           reset_release));

        // snapshot stations: exactly 3 cycles, and a reset drops the beats in flight
        if (first_reset_start != NEVER && cyc >= first_reset_start + 2 && cyc >= 4) begin
            if (snp_out_valid !== snapshot_passes(cyc))
                fail($sformatf("snp_out_valid %b, expected %b", snp_out_valid, snapshot_passes(cyc)));
            else if (snp_out_valid && snp_out_data !== snapshot_data_history[(cyc - 3) % 8])
                fail("snp_out_data differs from snp_in_data 3 cycles earlier");
        end
        if (snapshot_probe_cycle >= 0 && snapshot_probe_out < 0 && snp_out_valid === 1'b1
            && snp_out_data === snapshot_probe_data && cyc > snapshot_probe_cycle)
            snapshot_probe_out = cyc;

        if (model_on && !outputs_low) begin
            if (res_valid === 1'bx || cfg_ready === 1'bx)
                fail("res_valid or cfg_ready unknown");

            // a beat holds until it is taken
            if (hold_previous && (res_valid !== 1'b1 || res_data !== hold_data))
                fail($sformatf("beat %h withdrawn or changed before it was taken", hold_data));
            hold_previous = res_valid && !res_ready;
            hold_data = res_data;

            for (int t = 0; t < RECORDS; t++)
                if (rec_active[t] && !rec_done[t] && !res_ready)
                    rec_ready_low[t] = 1'b1;
            ready_low_run = res_ready ? 0 : ready_low_run + 1;
            if (!res_ready)
                flow_empty = 1'b0;
            else if (!res_valid)
                flow_empty = 1'b1;

            // result beat
            if (res_valid && res_ready)
                receive_beat(res_data, cyc);
        end else begin
            hold_previous = 1'b0;
            flow_empty = 1'b0;
        end

        // overruns, then the marker
        if (model_on)
            judge_overruns();
        if (model_on && rst_n && smp_frame)
            take_marker();

        // configuration word
        transfer = cfg_valid && cfg_ready;
        if (transfer) begin
            void'(cfg_queue.pop_front());
            words_accepted++;
            last_word_accepted = cyc;
            accept_cycle.push_back(cyc);
            if (model_on) begin
                link_word.push_back(cfg_data);
                link_accepted.push_back(cyc);
            end else begin
                for (int i = 0; i < GRID_WORDS; i++)
                    grid_known[i] = 1'b0;
                for (int i = 0; i < TABLE_WORDS; i++)
                    table_known[i] = 1'b0;
            end
        end
        if (model_on)
            run_link();

        // predictions, then the beats that waited for them
        for (int t = 0; t < RECORDS; t++)
            if (rec_active[t] && !rec_predicted[t] && cyc >= rec_marker[t] + PREDICT_DELAY)
                predict(t);
        while (waiting_beat.size() > 0) begin
            s = slot_of_number(waiting_beat[0][55:48]);
            if (s < 0) begin
                void'(waiting_beat.pop_front());
                void'(waiting_cycle.pop_front());
                continue;
            end
            if (!rec_predicted[s])
                break;
            check_beat(s, waiting_beat[0], waiting_cycle[0]);
            void'(waiting_beat.pop_front());
            void'(waiting_cycle.pop_front());
        end

        if (cyc > cycle_limit) begin
            fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
            finish_run();
        end
    endfunction

    always @(posedge clk) begin
        monitor_cycle();
        cyc++;
    end

    // Functional runs only: scan_en and test_mode stay low, so no edge of these runs is a capture or shift edge
    always @(posedge clk)
        if (scan_en !== 1'b0 || test_mode !== 1'b0)
            fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en, test_mode));

    // ------------------------------------------------------------------------------------------------------------
    // Test program helpers

    logic [31:0] file_grid[GRID_WORDS];
    logic [27:0] file_table[TABLE_WORDS];

    // One process drives the inputs, so that the test program's many waits do not each carry a copy of the
    // stimulus code.
    event drive_request;

    always @(drive_request)
        drive_cycle();

    task automatic tick();
        -> drive_request;
        @(negedge clk);
    endtask

    task automatic run_until(longint c);
        while (cyc < c)
            tick();
    endtask

    task automatic run(int n);
        repeat (n) tick();
    endtask

    function automatic void add_marker(longint c);
        if (c < cyc || (marker_queue.size() > 0 && c <= marker_queue[marker_queue.size() - 1]))
            fail($sformatf("bench: marker at %0d scheduled out of order", c));
        marker_queue.push_back(c);
    endfunction

    function automatic void send(int word);
        cfg_queue.push_back(word);
    endfunction

    function automatic void send_recip(int word);
        send(header(OP_REGISTER, 1, REG_RECIP));
        send(word);
    endfunction

    function automatic void send_clear(int bits);
        send(header(OP_REGISTER, 1, REG_CLEAR));
        send(bits);
    endfunction

    function automatic void send_file_tables();
        send(header(OP_GRID, GRID_WORDS, 0));
        for (int i = 0; i < GRID_WORDS; i++)
            send(file_grid[i]);
        send(header(OP_TABLE, TABLE_WORDS, 0));
        for (int i = 0; i < TABLE_WORDS; i++)
            send(file_table[i]);
    endfunction

    task automatic wait_sent(longint deadline);
        while (cfg_queue.size() > 0) begin
            if (cyc > deadline) begin
                fail($sformatf("configuration words still waiting at cycle %0d", deadline));
                cfg_queue.delete();
                return;
            end
            tick();
        end
    endtask

    // wait until the readout of integration `number` has delivered every beat
    task automatic wait_done(int number, longint deadline);
        while (last_done_number < number) begin
            if (cyc > deadline) begin
                fail($sformatf("integration %0d not complete by cycle %0d", number, deadline));
                return;
            end
            tick();
        end
    endtask

    task automatic reset_for(int length);
        reset_drive = 1'b0;
        run(length);
        reset_drive = 1'b1;
    endtask

    // reset at the start of a run, then the reciprocal and both tables
    task automatic start_run(int recip);
        reset_for(10);
        send_recip(recip);
        send_file_tables();
    endtask

    task automatic finish_readouts(longint deadline);
        run(PREDICT_DELAY);
        for (int s = 0; s < RECORDS; s++)
            if (rec_active[s])
                while (!rec_done[s] && rec_active[s] && cyc <= deadline)
                    tick();
        run(40);
        for (int s = 0; s < RECORDS; s++)
            if (rec_active[s])
                close_record(s, 1'b1);
        if (waiting_beat.size() > 0)
            fail($sformatf("%0d beats never matched", waiting_beat.size()));
    endtask

    function automatic void expect_flag(int number, bit flag);
        if (!spacing_flag_of.exists(number))
            fail($sformatf("bench: integration %0d was never reported", number));
        else if (spacing_flag_of[number] != flag)
            fail($sformatf("bench: integration %0d spacing flag %0d in the reference, the test expects %0d", number,
                           spacing_flag_of[number], flag));
    endfunction

    function automatic void expect_first_reported();
        if (first_reported != 2 || !first_reported_flag)
            fail($sformatf("first reported integration %0d with spacing flag %0d, expected 2 with the flag",
                           first_reported, first_reported_flag));
    endfunction

    // ------------------------------------------------------------------------------------------------------------
    // Runs

    // sustained random traffic at a spacing that is not a multiple of the sweep frame
    task automatic test_workload();
        longint m;
        int     spacing;
        spacing = 2500;
        random_classes();
        start_run(reciprocal_word(spacing, 1'b0));
        m = cyc + 100;
        for (int i = 0; i < 10; i++)
            add_marker(m + longint'(i) * spacing);
        run_until(m + 9 * spacing);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        expect_first_reported();
        for (int n = 2; n <= 10; n++)
            if (!done_cycle.exists(n))
                fail($sformatf("integration %0d incomplete", n));
        $display("FIGURE readout_cycles %0d", readout_longest);
    endtask

    // Does a shift of the data by delta cycles against its marker explain destination d's beats in record s?
    // Destinations 0 to 3 are the partitions (counters 0 and 1), destination 4 the power counters of receiver 0.
    function automatic bit explains(int destination, int delta, int s);
        int index;
        int count;
        if (destination < PARTITIONS) begin
            for (int k = 0; k < 2; k++) begin
                index = destination * COUNTERS + k;
                count = correlation_sum(count_a[index], count_b[index], k, rec_window_start[s][k] - delta,
                                        rec_window_end[s][k] - delta);
                if (!rec_seen[s][index] || rec_observed[s][index]
                    != coefficient_of(s, count, rec_ratio[s][count_a[index]], rec_ratio[s][count_b[index]]))
                    return 1'b0;
            end
            return 1'b1;
        end
        if (!rec_seen[s][COUNTS + RECEIVERS] || !rec_seen[s][COUNTS])
            return 1'b0;
        if (rec_observed[s][COUNTS + RECEIVERS]
            != int'(power_sum(0, 1'b0, rec_previous[s] - delta, rec_marker[s] - delta)))
            return 1'b0;
        return rec_observed[s][COUNTS] == ratio_in(s, power_sum(0, 1'b1, rec_previous[s] - delta,
                                                                 rec_marker[s] - delta));
    endfunction

    // Ingress alignment, measured from results, since the bench cannot look inside the design. Isolated samples
    // straddle the integration boundary of each destination: counter 0 of each partition (its last sweep before a
    // marker falls one cycle before it at a spacing of 5 frames and 1 cycle), counter 1 (495 cycles before the
    // marker) and receiver 0's power counters (at the marker). The offset is the shift of the data against its
    // marker that explains the beats of the two integrations on either side. The absolute latency of 5 cycles rests
    // on the marker's documented path (S1 to S4 and the counter); only the offsets are measured.
    task automatic test_latency();
        int     spacing;
        longint m;
        longint probe;
        int     offset_found[5];
        int     resolved;
        int     hits;
        int     low;
        int     high;
        int     ahead;
        int     behind;
        spacing = 5 * FRAME + 1;

        // linear grid, so that each count gives its own coefficient
        for (int r = 0; r < 32; r++)
            for (int c = 0; c < 32; c++)
                file_grid[32 * r + c] = (r * 65536 + 15) / 31;
        start_run((8 << 16) | 65535);
        samples_zero = 1'b1;
        for (int p = 0; p < PARTITIONS; p++) begin
            probe_mask[receiver_of(p, 0)] = 1'b1;
            probe_mask[receiver_of(p, 1)] = 1'b1;
        end
        m = cyc + 60;
        for (int i = 0; i < 5; i++)
            add_marker(m + longint'(i) * spacing);
        probe = m + 2 * spacing;
        probe_start.push_back(probe - 6);
        probe_end.push_back(probe + 4);
        probe_start.push_back(probe - 500);
        probe_end.push_back(probe - 490);
        run_until(m + 4 * spacing);
        finish_readouts(cyc + 2 * READOUT_LIMIT);

        // integrations 3 and 4 meet at the probes
        ahead = -1;
        behind = -1;
        for (int s = 0; s < RECORDS; s++) begin
            if (rec_number[s] == 3)
                ahead = s;
            if (rec_number[s] == 4)
                behind = s;
        end
        if (ahead < 0 || behind < 0) begin
            fail("latency: the integrations around the probes were not read out");
            return;
        end
        low = 99;
        high = -99;
        resolved = 0;
        for (int destination = 0; destination < 5; destination++) begin
            hits = 0;
            offset_found[destination] = 99;
            for (int delta = -4; delta <= 4; delta++)
                if (explains(destination, delta, ahead) && explains(destination, delta, behind)) begin
                    hits++;
                    offset_found[destination] = delta;
                end
            if (hits != 1) begin
                fail($sformatf("alignment of destination %0d: %0d offsets explain the beats", destination, hits));
                continue;
            end
            resolved++;
            $display("%s: data-to-marker offset %0d",
                     destination < PARTITIONS ? $sformatf("partition %0d", destination) : "power counters",
                     offset_found[destination]);
            if (offset_found[destination] < low)
                low = offset_found[destination];
            if (offset_found[destination] > high)
                high = offset_found[destination];
        end
        // The figures stand only when every destination was measured, and anything but 5 fails the run.
        if (resolved == 5) begin
            $display("FIGURE ingress_latency_min %0d", 5 + low);
            $display("FIGURE ingress_latency_max %0d", 5 + high);
            if (low != 0 || high != 0)
                fail($sformatf("ingress latency from %0d to %0d cycles, expected 5 at every destination", 5 + low,
                               5 + high));
        end else begin
            fail($sformatf("ingress latency measured at %0d of the 5 destinations", resolved));
        end

        // one snapshot beat alone, with the random traffic around it switched off
        snapshot_probe_data = {8{32'h5a0f_c3e1}} ^ {8{rnd()}};
        snapshot_probe_cycle = cyc + 10;
        run(30);
        if (snapshot_probe_out < 0) begin
            fail("the snapshot probe never left the bus");
        end else begin
            $display("FIGURE snapshot_cycles %0d", snapshot_probe_out - snapshot_probe_cycle);
            if (snapshot_probe_out - snapshot_probe_cycle != 3)
                fail("snapshot latency is not 3 cycles");
        end
        snapshot_probe_cycle = -1;
    endtask

    // accesses on every port in the first cycle after reset; the marker may be placed relative to the release
    task automatic reset_with_access(int length, int marker_offset, int recip);
        longint released;
        released = cyc + length;
        if (marker_offset != 99)
            add_marker(released + marker_offset);
        reset_drive = 1'b0;
        run(length);
        reset_drive = 1'b1;

        // first cycle after reset: a new packet, a taken beat, a snapshot beat, samples and maybe a marker
        cfg_queue.delete();
        send_recip(recip);
        cfg_percent = 100;
        ready_force = 1;
        snapshot_probe_cycle = -1;
        snapshot_valid_from = cyc;
        snapshot_valid_to = cyc + 1;
        tick();
        ready_force = -1;
    endtask

    task automatic test_reset();
        int     spacing;
        int     recip;
        longint m;
        longint released;
        spacing = 2048;
        recip = reciprocal_word(spacing, 1'b0);
        random_classes();

        // random start: traffic, configuration and markers before the first reset
        reset_drive = 1'b1;
        ready_percent = 50;
        cfg_percent = 70;
        for (int i = 0; i < 6; i++)
            add_marker(30 + i * rnd_range(2100, 2600));
        for (int i = 0; i < 40; i++) begin
            send(header(rnd_range(0, 5), rnd_range(0, 6), rnd_range(0, 1100)));
            for (int j = 0; j < 6; j++)
                send(rnd());
        end
        run(4000);
        marker_queue.delete();
        ready_percent = 100;

        // minimum reset, mid-traffic, with a marker in the release cycle and every port used right after it
        reset_with_access(8, 0, recip);
        released = cyc - 1;
        send_file_tables();
        add_marker(released + spacing);
        add_marker(released + 2 * spacing);
        run_until(released + 2 * spacing + 10);
        wait_done(3, cyc + 2 * READOUT_LIMIT);
        expect_first_reported();

        // a marker in each cycle from 8 before to 8 after the release
        for (int offset = -8; offset <= 8; offset++) begin
            ready_percent = rnd_range(60, 100);
            run(rnd_range(3, 40));
            reset_with_access(8, offset, recip);
            released = cyc - 1;
            m = (offset >= 0) ? released + offset : released + 20;
            if (offset < 0)
                add_marker(m);
            add_marker(m + spacing);
            run_until(m + spacing + 10);
            ready_percent = 100;
            wait_done(2, cyc + 2 * READOUT_LIMIT);
            expect_first_reported();
        end

        // reset in the middle of a readout
        m = cyc + 20;
        add_marker(m + spacing);
        run_until(m + spacing + 500);
        reset_with_access(8, 30, recip);
        released = cyc - 1;
        add_marker(released + 30 + spacing + 7);
        run_until(released + 30 + spacing + 20);
        wait_done(2, cyc + 2 * READOUT_LIMIT);
        expect_first_reported();

        // reset in the middle of a packet, then a packet from the first cycle after reset
        cfg_percent = 100;
        send(header(OP_GRID, 200, 100));
        for (int i = 0; i < 200; i++)
            send(file_grid[100 + i]);
        run(80);
        reset_with_access(8, 40, (recip & 32'h3f0000) | ((recip & 16'hffff) + 1));
        released = cyc - 1;
        add_marker(released + 40 + spacing);
        run_until(released + 40 + spacing + 10);
        wait_done(2, cyc + 2 * READOUT_LIMIT);

        // reset alone: every input idle
        snapshot_random = 1'b0;
        samples_zero = 1'b1;
        ready_force = 0;
        run(20);
        reset_drive = 1'b0;
        run(8);
        reset_drive = 1'b1;
        ready_force = -1;
        samples_zero = 1'b0;
        snapshot_random = 1'b1;
        released = cyc;
        send_recip(recip);
        add_marker(released + 5);
        add_marker(released + 5 + spacing);
        add_marker(released + 5 + 2 * spacing);
        run_until(released + 5 + 2 * spacing + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        expect_first_reported();
    endtask

    // spacing changes, clears of the sticky bit, and spacings out of range, twice in a row so that the second one
    // is flagged for its range alone
    task automatic test_spacing();
        int     spacings[13];
        bit     flags[13];
        longint m;
        spacings = '{2500, 2500, 2500, 2700, 2700, 2700, 2047, 2047, 2048, 2048, 1500, 1500, 2500};
        flags = '{1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 1, 1};
        random_classes();
        start_run(reciprocal_word(spacings[0], 1'b0));
        m = cyc + 100;
        add_marker(m);
        for (int i = 0; i < 13; i++) begin
            m += spacings[i];
            add_marker(m);
            run_until(m - spacings[i] + 20);
            if (i > 0)
                send_recip(reciprocal_word(spacings[i], 1'b0));
            if (i == 5 || i == 11) begin
                wait_done(i + 1, m - 100);
                send_clear(1);
            end
            wait_sent(m - 2 * LINK_CYCLES);
        end
        run_until(m + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        for (int i = 0; i < 13; i++)
            expect_flag(i + 2, flags[i]);
        expect_first_reported();
    endtask

    // a random grid or table update between readouts, finished well before the next marker
    task automatic random_update(longint next_marker);
        int address;
        int count;
        int room;
        room = int'((next_marker - cyc - 200) / 3);
        if (room < 20)
            return;
        if (rnd() & 1) begin
            count = rnd_range(8, (room < 128) ? room : 128);
            address = rnd_range(0, GRID_WORDS - count);
            send(header(OP_GRID, count, address));
            for (int i = 0; i < count; i++) begin
                file_grid[address + i] = file_grid[address + i] ^ (rnd() & 32'h0000_01ff);
                send(file_grid[address + i]);
            end
        end else begin
            count = rnd_range(2, 16);
            address = rnd_range(0, TABLE_WORDS - count);
            send(header(OP_TABLE, count, address));
            for (int i = 0; i < count; i++) begin
                file_table[address + i] = file_table[address + i] ^ (rnd() & 28'h000_007f);
                send({4'(rnd()), file_table[address + i]});
            end
        end
        send_recip(reciprocal_word(3000, rnd() & 1));
    endtask

    // random valid and ready in every cycle, and ready falling as the last read issues
    task automatic test_handshake();
        int     spacing;
        longint m;
        int     number;
        int     readout;
        random_classes();
        start_run(reciprocal_word(3000, 1'b0));
        cfg_percent = 50;
        spacing = 3600;
        m = cyc + 100;
        add_marker(m);
        number = 1;

        // random ready, with random updates between readouts
        for (int i = 0; i < 6; i++) begin
            m += spacing;
            add_marker(m);
            number++;
            ready_percent = rnd_range(45, 85);
            if (number > 2) begin
                wait_done(number - 1, m - 400);
                random_update(m);
                wait_sent(m - 2 * LINK_CYCLES);
            end
            run_until(m);
        end
        wait_done(number, m + 4000);

        // ready held high to measure the readout, then dropped near its end
        spacing = 2500;
        m = cyc + 100 - spacing;
        ready_percent = 100;
        readout = 0;
        for (int i = 0; i < 6; i++) begin
            m += spacing;
            add_marker(m);
            number++;
            run_until(m);
            if (i == 0) begin
                wait_done(number, m + 2 * READOUT_LIMIT);
                readout = done_readout[number];
            end else begin
                run_until(m + readout - (i * i - i / 2));
                ready_force = 0;
                run(300);
                ready_force = -1;
                wait_done(number, m + 3 * READOUT_LIMIT);
            end
        end
        finish_readouts(cyc + 3 * READOUT_LIMIT);
        expect_first_reported();
    endtask

    // back-pressure past the next marker, a short stall after a marker, and configuration during an overrun
    task automatic test_overrun();
        int     spacing;
        longint m[14];
        int     s;
        longint sent;
        spacing = 2500;
        random_classes();
        start_run(reciprocal_word(spacing, 1'b0));
        m[1] = cyc + 100;
        for (int i = 2; i < 14; i++)
            m[i] = m[i - 1] + spacing;
        for (int i = 1; i < 14; i++)
            add_marker(m[i]);

        // integration 4 held up past marker 5, with a table write waiting
        run_until(m[4] - 5);
        ready_force = 0;
        run_until(m[4] + 1300);
        send(header(OP_TABLE, 8, 10));
        for (int i = 10; i < 18; i++)
            send(file_table[i]);
        run_until(m[5] + 500);
        ready_force = -1;
        wait_sent(m[5] + 1000);
        sent = last_word_accepted;
        wait_done(5, m[5] + 2000);
        s = slot_of_full(5);
        if (s >= 0) begin
            if (rec_overrun[s] != 1)
                fail("bench: integration 5 should begin with an overrun");
            if (rec_table_flagged[s] == 0)
                fail("integration 5 took the waiting table write, but no beat has the table flag");
            if (sent > rec_last_beat[s])
                fail("the table write waited for the end of an overrun readout");
        end
        send_clear(2);

        // ready low for 100 cycles right after marker 6: no loss
        run_until(m[6]);
        ready_force = 0;
        run(100);
        ready_force = -1;
        wait_done(6, m[7] - 10);

        // integration 7 read in part, then ended by marker 8
        run_until(m[7] + 600);
        ready_force = 0;
        run_until(m[8] + 300);
        ready_force = -1;
        wait_done(8, m[9] - 10);
        send_clear(2);

        // ready low across two markers
        run_until(m[9]);
        ready_force = 0;
        run_until(m[11] + 300);
        ready_force = -1;
        wait_done(11, m[12] - 10);
        run_until(m[13] + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        expect_first_reported();
    endtask

    // register and table writes against readouts, malformed packets and the clear of each sticky bit
    task automatic test_tables();
        int     spacing;
        longint m[20];
        int     recip;
        int     word;
        spacing = 2500;
        random_classes();

        // receivers whose ratio comes from the ends of the table and grid corners
        magnitude_class[12] = 3;
        magnitude_class[13] = 3;
        magnitude_class[20] = 4;
        common_class[12] = 0;
        common_class[13] = 0;
        set_classes();
        recip = reciprocal_word(spacing, 1'b0);
        start_run(recip);
        m[1] = cyc + 100;
        for (int i = 2; i < 20; i++)
            m[i] = m[i - 1] + ((i >= 7) ? 2600 : spacing);
        for (int i = 1; i < 20; i++)
            add_marker(m[i]);

        // RECIP written in mid-readout takes effect at the next integration
        run_until(m[2] + 500);
        send_recip((recip & 32'h3f_0000) | ((recip & 16'hffff) * 3 / 4));
        wait_done(3, m[4] - 10);

        // a grid packet across marker 4: rows 0 and 1, half before and half after
        for (int i = 0; i < 64; i++)
            file_grid[i] = (i < 32) ? (file_grid[i] + 200 + 3 * i) : (file_grid[i] + 150 - i);
        send(header(OP_GRID, 64, 0));
        for (int i = 0; i < 32; i++)
            send(file_grid[i]);
        wait_sent(m[4] - 100);
        run_until(m[4] + 50);
        for (int i = 32; i < 64; i++)
            send(file_grid[i]);
        wait_done(4, m[5] - 10);
        wait_sent(m[5] - 2 * LINK_CYCLES);
        wait_done(5, m[6] - 300);
        begin
            int s;
            s = slot_of_full(4);
            if (s >= 0 && rec_table_flagged[s] != BEATS)
                fail($sformatf("integration 4 began with a table packet partly written, %0d of its beats flagged",
                               rec_table_flagged[s]));
        end

        // Malformed packets. The last packet, a new RECIP, must still be read as a packet, so a header that takes
        // data words it should not shows in the coefficients, as do dropped words that wrap onto used entries.
        send(header(OP_REGISTER, 2, 4));
        send(recip ^ 32'h0000_0f00);
        send(7);
        file_grid[1022] = file_grid[1022] + 5;
        file_grid[1023] = file_grid[1023] + 9;
        send(header(OP_GRID, 4, 1022));
        send(file_grid[1022]);
        send(file_grid[1023]);
        send(32'h0000_1234);
        send(32'h0000_4321);
        file_table[63] = file_table[63] ^ 28'h000_0011;
        send(header(OP_TABLE, 3, 63));
        send(file_table[63]);
        send(28'h7ff_7ff);
        send(28'h1ff_1ff);
        send(header(OP_REGISTER, 0, 0));
        send(header(4, 1, 0));
        send(header(15, 0, 0));
        send(header(0, 3, 0));
        send_recip((recip & 32'h3f_0000) | ((recip & 16'hffff) * 7 / 8));
        wait_sent(m[6] - 2 * LINK_CYCLES);

        // clear the packet bit, then the spacing bit (set by the change at marker 7); then an unknown opcode alone
        // and a word beyond the grid alone must each set the packet bit again
        wait_done(7, m[8] - 100);
        send_clear(4);
        wait_sent(m[8] - 2 * LINK_CYCLES);
        wait_done(8, m[9] - 100);
        send_clear(1);
        send(header(5, 0, 0));
        wait_sent(m[9] - 2 * LINK_CYCLES);
        wait_done(9, m[10] - 100);
        send_clear(4);
        send(header(OP_GRID, 1, GRID_WORDS));
        send(32'h0000_0777);
        send_clear(0);
        wait_sent(m[10] - 2 * LINK_CYCLES);

        // an overrun, then its clear
        run_until(m[10]);
        ready_force = 0;
        run_until(m[11] + 200);
        ready_force = -1;
        wait_done(11, m[12] - 100);
        send_clear(2);

        // a word beyond the register file alone, then one beyond the table alone, then a clear
        wait_done(12, m[13] - 100);
        send_clear(4);
        send(header(OP_REGISTER, 1, 2));
        send(recip ^ 32'h0000_0f00);
        wait_sent(m[13] - 2 * LINK_CYCLES);
        wait_done(13, m[14] - 100);
        send_clear(4);
        send(header(OP_TABLE, 1, TABLE_WORDS));
        send(28'h3ff_3ff);
        wait_sent(m[14] - 2 * LINK_CYCLES);
        wait_done(14, m[15] - 100);
        send_clear(4);
        wait_sent(m[15] - 2 * LINK_CYCLES);

        // one grid point rewritten alone in each bank, at an address that the next readout reads in all four banks
        for (int bank = 0; bank < 4; bank++) begin
            wait_done(15 + bank, m[16 + bank] - 200);
            rewrite_grid_point(15 + bank, bank);
            wait_sent(m[16 + bank] - 2 * LINK_CYCLES);
        end
        run_until(m[19] + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        for (int bank = 0; bank < 4; bank++)
            expect_cell_read(16 + bank, rewrite_row[bank], rewrite_column[bank]);
        expect_first_reported();
    endtask

    // Grid cell (cr, ct) of count i in record s, as the reference interpolates it
    function automatic void cell_of(int s, int i, output int cr, output int ct);
        longint magnitude;
        int     tm;
        magnitude = (rec_count[s][i] < 0) ? -longint'(rec_count[s][i]) : longint'(rec_count[s][i]);
        cr = int'((scale(magnitude, rec_mantissa[s], rec_shift[s]) * 31) >>> 16);
        tm = (rec_ratio[s][count_a[i]] + rec_ratio[s][count_b[i]]) >>> 1;
        ct = tm >>> 8;
        if (ct > 30)
            ct = 30;
    endfunction

    function automatic int record_of(int number);
        for (int s = 0; s < RECORDS; s++)
            if (rec_number[s] == number && rec_predicted[s])
                return s;
        return -1;
    endfunction

    // Cell (cr, ct) with both even reads its four points at one address, {cr[4:1], ct[4:1]}, one in each bank. The
    // point of one bank in the cell that integration `number` used most is rewritten alone, so the next readout reads
    // the new word beside the three unchanged words at the same address of the other banks.
    int rewrite_row[4];
    int rewrite_column[4];

    function automatic void rewrite_grid_point(int number, int bank);
        int uses[16][16];
        int s;
        int cr;
        int ct;
        int best;
        int point;
        s = record_of(number);
        if (s < 0) begin
            fail($sformatf("bench: integration %0d has no record for the grid rewrite", number));
            return;
        end
        for (int r = 0; r < 16; r++)
            for (int t = 0; t < 16; t++)
                uses[r][t] = 0;
        for (int i = 0; i < COUNTS; i++) begin
            cell_of(s, i, cr, ct);
            if (cr % 2 == 0 && ct % 2 == 0)
                uses[cr / 2][ct / 2]++;
        end
        best = 0;
        rewrite_row[bank] = -1;
        rewrite_column[bank] = -1;
        for (int r = 0; r < 16; r++)
            for (int t = 0; t < 16; t++)
                if (uses[r][t] > best) begin
                    best = uses[r][t];
                    rewrite_row[bank] = 2 * r;
                    rewrite_column[bank] = 2 * t;
                end
        if (best == 0) begin
            fail($sformatf("bench: integration %0d used no cell with an even row and column", number));
            return;
        end
        point = 32 * (rewrite_row[bank] + bank / 2) + rewrite_column[bank] + bank % 2;
        file_grid[point] = (file_grid[point] >= 32'h2000) ? file_grid[point] - 32'h0a5a : file_grid[point] + 32'h0a5a;
        send(header(OP_GRID, 1, point));
        send(file_grid[point]);
    endfunction

    function automatic void expect_cell_read(int number, int row, int column);
        int s;
        int cr;
        int ct;
        int reads;
        s = record_of(number);
        reads = 0;
        if (s >= 0)
            for (int i = 0; i < COUNTS; i++) begin
                cell_of(s, i, cr, ct);
                if (cr == row && ct == column)
                    reads++;
            end
        if (reads == 0)
            fail($sformatf("bench: integration %0d never read grid cell (%0d, %0d) after its rewrite", number, row,
                           column));
    endfunction

    // 1-bit receivers at several spacings, identical and opposite pairs
    task automatic test_saturate();
        int     spacings[6];
        bit     round_up[6];
        longint m;
        spacings = '{2048, 2480, 2977, 4000, 2500, 2480};
        round_up = '{0, 1, 1, 0, 1, 0};
        random_classes();
        for (int r = 0; r < 6; r++)
            magnitude_class[r] = 3;
        for (int r = 24; r < 28; r++)
            magnitude_class[r] = 3;
        copy_of[1] = 0;
        copy_of[3] = 2;
        copy_negated[3] = 1'b1;
        copy_of[9] = 6;
        copy_of[10] = 7;
        copy_negated[10] = 1'b1;
        common_class[6] = 3;
        common_class[7] = 3;
        set_classes();
        start_run(reciprocal_word(spacings[0], round_up[0]));
        m = cyc + 100;
        add_marker(m);
        for (int i = 0; i < 6; i++) begin
            m += spacings[i];
            add_marker(m);
            run_until(m - spacings[i] + 20);
            if (i > 0)
                send_recip(reciprocal_word(spacings[i], round_up[i]));
            wait_sent(m - 2 * LINK_CYCLES);
        end
        run_until(m + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        expect_first_reported();
        expect_corners();
    endtask

    // the saturate run must reach its corners: fraction 1 of a 1-bit receiver, the top grid row for the identical
    // 1-bit pair, and a negative coefficient for the opposite pair
    function automatic void expect_corners();
        int identical;
        int opposite;
        int top_row;
        int negative;
        int full;
        identical = index_of_pair[0][1][0];
        opposite = index_of_pair[2][3][0];
        top_row = 0;
        negative = 0;
        full = 0;
        for (int s = 0; s < RECORDS; s++) begin
            if (rec_number[s] < 2)
                continue;
            if (scale(power_sum(0, 1'b1, rec_previous[s], rec_marker[s]), rec_mantissa[s], rec_shift[s]) == 65535)
                full++;
            if (((scale(longint'(rec_count[s][identical]), rec_mantissa[s], rec_shift[s]) * 31) >>> 16) == 30)
                top_row++;
            if (rec_expected[s][opposite] < 0)
                negative++;
        end
        if (full == 0 || top_row == 0 || negative == 0)
            fail($sformatf("bench: saturate corners not reached (fraction 1: %0d, top row: %0d, negative: %0d)", full,
                           top_row, negative));
    endfunction

    // Both scale multipliers and their saturation. In every third integration each receiver sends a burst of
    // 2^k + 1 nonzero samples and nothing else, so counts and magnitude counts of 2^k + 1 against a reciprocal of
    // M = 65535, H = 0 leave one bit alone above the fraction. The other integrations take random data and random
    // reciprocals, which spread the operands of the multiply, and a last one runs 70,001 cycles.
    task automatic test_arith();
        int     spacing;
        longint m;
        int     recip;
        spacing = 2048;
        random_classes();
        start_run(reciprocal_word(spacing, 1'b0));
        m = cyc + 100;
        add_marker(m);
        for (int i = 0; i < 12; i++) begin
            m += spacing;
            add_marker(m);
            run_until(m - spacing + 20);
            if (i % 3 == 1) begin
                for (int r = 0; r < RECEIVERS; r++)
                    burst_length[r] = (1 << ((r + i) % 12)) + 1;
                burst_negative = rnd();
                burst_start = m - spacing + 40;
                samples_zero = 1'b1;
                recip = 65535;
            end else begin
                burst_start = -1;
                samples_zero = 1'b0;
                random_classes();
                recip = (rnd_range(6, 16) << 16) | rnd_range(1, 65535);
            end
            send_recip(recip);
            wait_sent(m - 2 * LINK_CYCLES);
        end

        // one long integration, so that counts, accumulators and products reach their upper bits
        spacing = 70001;
        m += spacing;
        add_marker(m);
        run_until(m - spacing + 20);
        burst_start = -1;
        samples_zero = 1'b0;
        random_classes();
        for (int r = 0; r < 8; r++)
            magnitude_class[r] = 3;
        copy_of[1] = 0;
        set_classes();
        send_recip(reciprocal_word(spacing, 1'b0));
        wait_sent(m - 2 * LINK_CYCLES);
        run_until(m + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        expect_first_reported();
    endtask

    // state that one test of a list leaves for the next
    task automatic next_test();
        marker_queue.delete();
        cfg_queue.delete();
        probe_start.delete();
        probe_end.delete();
        probe_mask = '0;
        burst_start = -1;
        samples_zero = 1'b0;
        snapshot_random = 1'b1;
        snapshot_valid_from = -1;
        snapshot_valid_to = -1;
        snapshot_probe_cycle = -1;
        cfg_percent = 100;
        ready_percent = 100;
        ready_force = -1;
        reset_drive = 1'b1;
        copy_negated = '0;
        for (int r = 0; r < RECEIVERS; r++) begin
            common_class[r] = 0;
            magnitude_class[r] = 1;
            copy_of[r] = -1;
        end
        set_classes();
        $readmemh("tests/cases/vv_grid.hex", file_grid);
        $readmemh("tests/cases/ief_table.hex", file_table);
        run(20);
    endtask

    function automatic longint accepted_in(int index);
        return (index < accept_cycle.size()) ? accept_cycle[index] : -1;
    endfunction

    function automatic string from_t0(longint c, longint t0);
        return (c < t0) ? $sformatf("t0 - %0d", t0 - c) : (c == t0) ? "t0" : $sformatf("t0 + %0d", c - t0);
    endfunction

    // a grid point moved far enough that every coefficient that reads it changes
    function automatic int moved_point(int word, int distance);
        int point;
        point = word & 17'h1ffff;
        return (point < 32768) ? point + distance : point - distance;
    endfunction

    // Coefficients of record s whose value depends on grid point `address`: those that change when the point holds
    // `other` in place of its value in the record, how many of them arrived with another value, and how many
    // with the value that `other` gives.
    function automatic int point_readers(int s, int address, int other, output int differ, output int shows_other);
        int cr;
        int fr;
        int ct;
        int ft;
        int readers;
        int point[4];
        int expected;
        int alternative;
        readers = 0;
        differ = 0;
        shows_other = 0;
        for (int i = 0; i < COUNTS; i++) begin
            cell_fractions(s, rec_count[s][i], rec_ratio[s][count_a[i]], rec_ratio[s][count_b[i]], cr, fr, ct, ft);
            point[0] = 32 * cr + ct;
            point[1] = 32 * (cr + 1) + ct;
            point[2] = 32 * cr + ct + 1;
            point[3] = 32 * (cr + 1) + ct + 1;
            if (point[0] != address && point[1] != address && point[2] != address && point[3] != address)
                continue;
            expected = coefficient_of(s, rec_count[s][i], rec_ratio[s][count_a[i]], rec_ratio[s][count_b[i]]);
            alternative = interpolate(rec_count[s][i],
                                      (point[0] == address) ? other & 17'h1ffff : grid_point(s, cr, ct),
                                      (point[1] == address) ? other & 17'h1ffff : grid_point(s, cr + 1, ct),
                                      (point[2] == address) ? other & 17'h1ffff : grid_point(s, cr, ct + 1),
                                      (point[3] == address) ? other & 17'h1ffff : grid_point(s, cr + 1, ct + 1),
                                      fr, ft);
            if (alternative == expected)
                continue;
            readers++;
            if (rec_seen[s][i] && rec_observed[s][i] != expected)
                differ++;
            if (rec_seen[s][i] && rec_observed[s][i] == alternative)
                shows_other++;
        end
        return readers;
    endfunction

    // coefficients of record s that change when one of their points is moved, for every point
    function automatic void grid_usage(int s, output int usage[GRID_WORDS]);
        int     cr;
        int     fr;
        int     ct;
        int     ft;
        int     count;
        int     expected;
        int     address[4];
        longint point[4];
        longint moved[4];
        for (int a = 0; a < GRID_WORDS; a++)
            usage[a] = 0;
        for (int i = 0; i < COUNTS; i++) begin
            count = rec_count[s][i];
            cell_fractions(s, count, rec_ratio[s][count_a[i]], rec_ratio[s][count_b[i]], cr, fr, ct, ft);
            address[0] = 32 * cr + ct;
            address[1] = 32 * (cr + 1) + ct;
            address[2] = 32 * cr + ct + 1;
            address[3] = 32 * (cr + 1) + ct + 1;
            for (int p = 0; p < 4; p++)
                point[p] = rec_grid[s][address[p]] & 17'h1ffff;
            expected = interpolate(count, point[0], point[1], point[2], point[3], fr, ft);
            for (int p = 0; p < 4; p++) begin
                moved = point;
                moved[p] = moved_point(rec_grid[s][address[p]], 6000);
                if (interpolate(count, moved[0], moved[1], moved[2], moved[3], fr, ft) != expected)
                    usage[address[p]]++;
            end
        end
    endfunction

    // A reset of `length` cycles from t0, with `words` offered to the link from cycle `first`. Words that the link
    // has not taken by r are dropped, as a host starts again with a header.
    task automatic reset_over_words(longint t0, int length, longint first, int words[$]);
        if (first < cyc)
            fail($sformatf("bench: words planned from cycle %0d, now %0d", first, cyc));
        while (cyc < t0 + length) begin
            if (cyc == first)
                foreach (words[i])
                    send(words[i]);
            reset_drive = (cyc < t0);
            tick();
        end
        reset_drive = 1'b1;
        cfg_queue.delete();
    endtask

    // After a reset released in r: RECIP offered from r (none when recip is negative), markers at r + 30 and
    // r + 2,078, and the readout of integration 2.
    task automatic session_after_reset(int recip);
        longint released;
        int     base;
        released = cyc;
        base = accept_cycle.size();
        if (recip >= 0)
            send_recip(recip);
        add_marker(released + 30);
        add_marker(released + 30 + 2048);
        run_until(released + 30 + 2048 + 10);
        wait_done(2, cyc + 2 * READOUT_LIMIT);
        if (recip >= 0 && accepted_in(base) != released + 2)
            fail($sformatf("link_reset: the packet offered from r = %0d had its header accepted in %0d, not r + 2",
                           released, accepted_in(base)));
    endtask

    // one table word for entry 0 accepted `offset` cycles from t0; receiver 0 has no magnitude bit, so its ratio
    // is the value of entry 0
    task automatic table_word_at_reset(int offset, int length, int value, int recip);
        longint t0;
        int     base;
        int     entry;
        int     old_value;
        int     s;
        int     words[$];
        entry = (value << 14) | 1234;
        old_value = (table_now[0] >> 14) & 16'h3fff;
        if (old_value == value)
            fail("bench: the new table entry equals the present one");
        words.push_back(header(OP_TABLE, 1, 0));
        words.push_back(entry);
        t0 = cyc + 20;
        base = accept_cycle.size();
        reset_over_words(t0, length, t0 + offset - 1, words);
        for (int i = 0; i < 2; i++)
            if (accepted_in(base + i) != t0 + offset - 1 + i)
                fail($sformatf("link_reset: table packet word %0d offered from %s accepted in cycle %0d", i,
                               from_t0(t0 + offset - 1, t0), accepted_in(base + i)));
        session_after_reset(recip);
        s = record_of(2);
        if (s < 0 || !rec_seen[s][COUNTS]) begin
            fail("bench: no ratio beat of receiver 0 after the reset");
            return;
        end
        if (rec_observed[s][COUNTS] != value)
            fail($sformatf("link_reset: table data word accepted in %s (cycle %0d) before a reset of %0d cycles was lost: receiver 0 ratio %0d, the word gives %0d, the entry before it %0d",
                           from_t0(t0 + offset, t0), t0 + offset, length, rec_observed[s][COUNTS], value, old_value));
    endtask

    // points that an earlier grid packet across a reset wrote, so that each packet is judged on its own
    bit grid_point_rewritten[GRID_WORDS];

    // A grid packet at one word per cycle with the reset landing in it. The words accepted in t0 - 4 to t0 + 1 go
    // to six neighbouring points that the last readout read often, so the next readout shows each of them.
    task automatic grid_packet_at_reset(int length, int recip);
        int     s;
        int     usage[GRID_WORDS];
        int     best;
        int     low;
        int     window;
        int     lead;
        int     address;
        int     differ;
        int     shows_old;
        int     old_points[6];
        int     base;
        longint t0;
        longint first;
        int     words[$];
        s = record_of(2);
        if (s < 0) begin
            fail("bench: no readout to choose grid points from");
            return;
        end
        grid_usage(s, usage);
        best = -1;
        window = 0;
        for (int a = 0; a + 6 <= GRID_WORDS; a++) begin
            low = usage[a];
            for (int k = 1; k < 6; k++)
                if (usage[a + k] < low)
                    low = usage[a + k];
            for (int k = 0; k < 6; k++)
                if (grid_point_rewritten[a + k])
                    low = -1;
            if (low > best) begin
                best = low;
                window = a;
            end
        end
        if (best < 4) begin
            fail($sformatf("bench: no six neighbouring grid points are read by 4 coefficients (best %0d)", best));
            return;
        end

        lead = (window < 20) ? window : 20;
        address = window - lead;
        words.push_back(header(OP_GRID, lead + 26, address));
        for (int i = 0; i < lead + 26; i++)
            words.push_back(moved_point(grid_now[address + i], 6000));
        for (int k = 0; k < 6; k++)
            old_points[k] = grid_now[window + k];
        for (int a = address; a < window + 6; a++)
            grid_point_rewritten[a] = 1'b1;
        t0 = cyc + lead + 30;
        first = t0 - 5 - lead;
        base = accept_cycle.size();
        reset_over_words(t0, length, first, words);
        for (int i = 0; i < lead + 7; i++)
            if (accepted_in(base + i) != first + i)
                fail($sformatf("link_reset: grid packet word %0d offered in %s accepted in cycle %0d", i,
                               from_t0(first + i, t0), accepted_in(base + i)));
        session_after_reset(recip);

        s = record_of(2);
        for (int k = 0; k < 6; k++)
            if (point_readers(s, window + k, old_points[k], differ, shows_old) == 0)
                fail($sformatf("bench: grid point %0d, accepted in %s, is read by no coefficient after the reset",
                               window + k, from_t0(t0 - 4 + k, t0)));
        explain_grid_words(s, window, old_points, t0, length);

        // the same points again outside a reset, so that a lost word does not carry into the next case
        send(header(OP_GRID, window + 6 - address, address));
        for (int a = address; a < window + 6; a++)
            send(grid_now[a]);
        wait_sent(cyc + 200);
    endtask

    // Which of the six grid words accepted in t0 - 4 to t0 + 1 did the design write? Every subset is tried
    // against the coefficients that read the six points, and the one that explains most of them is reported.
    function automatic void explain_grid_words(int s, int window, int old_points[6], longint t0, int length);
        int     cr;
        int     fr;
        int     ct;
        int     ft;
        int     count;
        int     address[4];
        longint point[4];
        int     explained[64];
        int     readers;
        int     best;
        string  lost;
        readers = 0;
        for (int written = 0; written < 64; written++)
            explained[written] = 0;
        for (int i = 0; i < COUNTS; i++) begin
            count = rec_count[s][i];
            cell_fractions(s, count, rec_ratio[s][count_a[i]], rec_ratio[s][count_b[i]], cr, fr, ct, ft);
            address[0] = 32 * cr + ct;
            address[1] = 32 * (cr + 1) + ct;
            address[2] = 32 * cr + ct + 1;
            address[3] = 32 * (cr + 1) + ct + 1;
            if (!rec_seen[s][i])
                continue;
            if (!((address[0] >= window && address[0] < window + 6) || (address[1] >= window && address[1] < window + 6)
                  || (address[2] >= window && address[2] < window + 6)
                  || (address[3] >= window && address[3] < window + 6)))
                continue;
            readers++;
            for (int written = 0; written < 64; written++) begin
                for (int p = 0; p < 4; p++) begin
                    point[p] = rec_grid[s][address[p]] & 17'h1ffff;
                    if (address[p] >= window && address[p] < window + 6 && !written[address[p] - window])
                        point[p] = old_points[address[p] - window] & 17'h1ffff;
                end
                if (interpolate(count, point[0], point[1], point[2], point[3], fr, ft) == rec_observed[s][i])
                    explained[written]++;
            end
        end
        best = 63;
        for (int written = 62; written >= 0; written--)
            if (explained[written] > explained[best])
                best = written;
        if (best == 63 && explained[63] == readers)
            return;
        lost = "";
        for (int k = 0; k < 6; k++)
            if (!best[k])
                lost = {lost, (lost == "") ? "" : ", ", from_t0(t0 - 4 + k, t0)};
        fail($sformatf("link_reset: reset of %0d cycles from cycle %0d: the grid words accepted in %s were lost (this explains %0d of the %0d coefficients that read the six points from t0 - 4 to t0 + 1)",
                       length, t0, (lost == "") ? "none of the cycles" : lost, explained[best], readers));
    endfunction

    // RECIP written in t0 + 1 is made and then reset, so the next integration is scaled by 0
    task automatic recip_at_reset(int recip);
        longint t0;
        int     s;
        int     entry;
        int     words[$];
        words.push_back(header(OP_REGISTER, 1, REG_RECIP));
        words.push_back(recip);
        t0 = cyc + 20;
        reset_over_words(t0, 8, t0, words);
        session_after_reset(-1);
        s = record_of(2);
        entry = (table_now[0] >> 14) & 16'h3fff;
        if (s >= 0)
            for (int r = 0; r < RECEIVERS; r++)
                if (rec_seen[s][COUNTS + r] && rec_observed[s][COUNTS + r] != entry) begin
                    fail($sformatf("link_reset: RECIP written in t0 + 1 outlived the reset: receiver %0d ratio %0d, with RECIP 0 every ratio is %0d",
                                   r, rec_observed[s][COUNTS + r], entry));
                    break;
                end
        send_recip(recip);
        wait_sent(cyc + 100);
    endtask

    // configuration words accepted by the link around a reset
    task automatic test_link_reset();
        int recip;
        int offsets[5];
        int lengths[5];
        longint m;
        offsets = '{-1, -2, 0, 1, -3};
        lengths = '{8, 10, 12, 8, 9};
        recip = reciprocal_word(2048, 1'b0);
        random_classes();
        magnitude_class[0] = 4;
        for (int r = 1; r < RECEIVERS; r++) begin
            magnitude_class[r] = 5;
            magnitude_level[r] = 6 + (52 * ((r * 13) % 31)) / 30;
        end
        set_classes();
        start_run(recip);
        wait_sent(cyc + 4000);
        m = cyc + 20;
        add_marker(m);
        add_marker(m + 2048);
        run_until(m + 2048 + 10);
        wait_done(2, cyc + 2 * READOUT_LIMIT);

        for (int v = 0; v < 5; v++)
            table_word_at_reset(offsets[v], lengths[v], 9000 + 1500 * v, recip);
        grid_packet_at_reset(8, recip);
        grid_packet_at_reset(11, recip);
        recip_at_reset(recip);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
    endtask

    function automatic int beats_of(int number);
        int s;
        s = record_of(number);
        return (s < 0) ? -1 : rec_seen_count[s];
    endfunction

    // markers near the end of a readout, with res_ready high and with a stall that ends just in time
    task automatic test_overrun_edge();
        longint m[11];
        int     s;
        random_classes();
        start_run(reciprocal_word(2048, 1'b0));
        m[1] = cyc + 100;
        m[2] = m[1] + 2048;
        m[3] = m[2] + 2048;
        m[4] = m[3] + 1073;
        m[5] = m[4] + 2048;
        m[6] = m[5] + 1072;
        m[7] = m[6] + 2048;
        m[8] = m[7] + 2048;
        m[9] = m[8] + 2048;
        m[10] = m[9] + 2048;
        for (int i = 1; i <= 10; i++)
            add_marker(m[i]);

        // a marker 1,073 cycles after the last finds every beat in the FIFO, one 1,072 cycles after does not
        run_until(m[4] - 100);
        send_clear(2);
        wait_done(4, m[5] - 10);
        run_until(m[7] + 1200);
        if (done_readout.exists(3))
            $display("integration 3: last beat %0d cycles after its marker", done_readout[3]);
        if (beats_of(3) != BEATS)
            fail($sformatf("overrun_edge: integration 3 sent %0d of its %0d beats before the marker 1,073 cycles after its own",
                           beats_of(3), BEATS));
        s = record_of(4);
        if (s >= 0 && rec_overrun_flagged[s] != 0)
            fail($sformatf("overrun_edge: %0d beats of integration 4 (1,073 cycles) carry the overrun bit, and integration 3 lost %0d beats",
                           rec_overrun_flagged[s], BEATS - beats_of(3)));
        if (beats_of(5) == BEATS)
            fail("overrun_edge: integration 5 sent every beat, though the marker 1,072 cycles after its own should end its readout");
        s = record_of(6);
        if (s >= 0 && rec_overrun_flagged[s] != BEATS)
            fail($sformatf("overrun_edge: %0d of the beats of integration 6 (1,072 cycles) carry the overrun bit",
                           rec_overrun_flagged[s]));
        send_clear(2);

        // res_ready low from m + 60 to m' - 1,000, with a table write waiting from m + 100
        run_until(m[8] + 60);
        ready_force = 0;
        run_until(m[8] + 100);
        send(header(OP_TABLE, 1, 5));
        send(table_now[5]);
        run_until(m[9] - 1000);
        ready_force = -1;
        run_until(m[10] + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
        if (done_cycle.exists(8))
            $display("integration 8: last beat in cycle %0d, %0d cycles after the next marker", done_cycle[8],
                     done_cycle[8] - m[9]);
        if (beats_of(8) != BEATS)
            fail($sformatf("overrun_edge: integration 8 sent %0d of its %0d beats after res_ready rose 1,000 cycles before the next marker",
                           beats_of(8), BEATS));
        s = record_of(9);
        if (s >= 0) begin
            if (rec_overrun_flagged[s] != 0)
                fail($sformatf("overrun_edge: %0d beats of integration 9 carry the overrun bit, and integration 8 lost %0d beats",
                               rec_overrun_flagged[s], BEATS - beats_of(8)));
            if (rec_table_flagged[s] != 0 && rec_table_flagged[s] != BEATS)
                fail($sformatf("overrun_edge: %0d of the %0d beats of integration 9 carry the table flag, so the waiting write was taken during an ordinary readout",
                               rec_table_flagged[s], BEATS));
        end
    endtask

    // a new grid in rows 0 and 1 and a new table, in one grid packet and one table packet
    function automatic void send_load(bit table_first, int distance);
        for (int a = 0; a < GRID_WORDS; a++)
            file_grid[a] = (a < 64) ? moved_point(file_grid[a], distance) : file_grid[a] & 17'h1ffff;
        for (int e = 0; e < TABLE_WORDS; e++)
            if (((file_table[e] >> 14) & 14'h3fff) >= 40)
                file_table[e] = file_table[e] - (28'd40 << 14);
        if (table_first) begin
            send(header(OP_TABLE, TABLE_WORDS, 0));
            for (int e = 0; e < TABLE_WORDS; e++)
                send(file_table[e]);
        end
        send(header(OP_GRID, GRID_WORDS, 0));
        for (int a = 0; a < GRID_WORDS; a++)
            send(file_grid[a]);
        if (!table_first) begin
            send(header(OP_TABLE, TABLE_WORDS, 0));
            for (int e = 0; e < TABLE_WORDS; e++)
                send(file_table[e]);
        end
    endfunction

    // a readout begun with an overrun that grid writes take cycles from
    function automatic void expect_load_readout(int number, bit grid_only);
        int     s;
        int     taken;
        int     readout;
        int     excess;
        int     first;
        int     last;
        longint accepted[$];
        s = record_of(number);
        if (s < 0 || !done_cycle.exists(number)) begin
            fail($sformatf("overrun_load: integration %0d was not read out in full", number));
            return;
        end
        if (rec_overrun[s] != OVERRUN_SURE)
            fail($sformatf("bench: integration %0d should begin with an overrun", number));
        // The last beat is issued at most ISSUE_SPAN cycles before it leaves with res_ready high, and grid writes
        // may run at full rate after that.
        readout = done_readout[number] - MARKER_ACTS - ISSUE_SPAN;
        foreach (accept_cycle[i])
            if (accept_cycle[i] >= rec_marker[s] + MARKER_ACTS && accept_cycle[i] < rec_marker[s] + MARKER_ACTS + readout)
                accepted.push_back(accept_cycle[i]);
        taken = accepted.size();
        // words i + 1 to j each follow a write, one in 16 cycles at most, and one may follow a write of the last readout
        excess = 0;
        first = 0;
        last = 0;
        for (int i = 0; i < taken; i++)
            for (int j = i + 1; j < taken; j++)
                if (j - i - int'((accepted[j] - accepted[i]) / 16) > excess) begin
                    excess = j - i - int'((accepted[j] - accepted[i]) / 16);
                    first = i;
                    last = j;
                end
        $display("integration %0d: last beat %0d cycles after its marker, %0d words accepted in the first %0d cycles of its readout",
                 number, done_readout[number], taken, readout);
        if (taken < 5)
            fail($sformatf("overrun_load: %0d configuration words accepted during the readout of integration %0d, which began with an overrun",
                           taken, number));
        if (grid_only && excess > 1)
            fail($sformatf("overrun_load: %0d grid words accepted in the %0d cycles from %0d to %0d cycles after the marker of integration %0d, more than one in 16 in a readout begun with an overrun",
                           last - first + 1, accepted[last] - accepted[first] + 1, accepted[first] - rec_marker[s],
                           accepted[last] - rec_marker[s], number));
        if (rec_log_next[s] == rec_log_start[s])
            fail($sformatf("overrun_load: no coefficient of integration %0d read a grid point written during its readout",
                           number));
    endfunction

    task automatic test_overrun_load();
        longint m[11];
        random_classes();
        start_run(reciprocal_word(2048, 1'b0));
        m[1] = cyc + 100;
        m[2] = m[1] + 2048;
        m[3] = m[2] + 2048;
        m[4] = m[3] + 2048;
        m[5] = m[4] + 4000;
        m[6] = m[5] + 2048;
        m[7] = m[6] + 1000;
        m[8] = m[7] + 1000;
        m[9] = m[8] + 4000;
        m[10] = m[9] + 2048;
        for (int i = 1; i <= 10; i++)
            add_marker(m[i]);

        // res_ready low from m + 300 to m', the load sent at m' - 100
        run_until(m[3] + 300);
        ready_force = 0;
        run_until(m[4] - 100);
        send_load(1'b0, 3500);
        run_until(m[4]);
        ready_force = -1;
        wait_done(4, m[4] + 2 * READOUT_LIMIT);
        expect_load_readout(4, 1'b1);
        wait_sent(m[5] - 100);

        // res_ready high, two spacings of 1,000 cycles, the load sent just after the second marker
        run_until(m[7] + 20);
        send_load(1'b1, 2500);
        wait_done(8, m[8] + 2 * READOUT_LIMIT);
        expect_load_readout(8, 1'b1);
        wait_sent(m[9] - 100);
        run_until(m[10] + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
    endtask

    // ratios and sign counts of an integration against the power windows m_prev + r to m + r - 1
    function automatic void expect_power_windows(int number, int spacing);
        int s;
        int ratios;
        int signs;
        int example;
        s = record_of(number);
        if (s < 0 || rec_seen_count[s] != BEATS) begin
            fail($sformatf("short_power: integration %0d (spacing %0d) was not reported in full", number, spacing));
            return;
        end
        ratios = 0;
        signs = 0;
        example = -1;
        for (int r = 0; r < RECEIVERS; r++) begin
            if (rec_observed[s][COUNTS + r] != rec_expected[s][COUNTS + r]) begin
                ratios++;
                if (example < 0)
                    example = r;
            end
            if (rec_observed[s][COUNTS + RECEIVERS + r] != rec_expected[s][COUNTS + RECEIVERS + r])
                signs++;
        end
        if (ratios > 0 || signs > 0)
            fail($sformatf("short_power: spacing %0d (integration %0d, markers at %0d and %0d): %0d ratio and %0d sign-count beats differ from their own %0d-cycle windows (receiver %0d ratio %0d, its window gives %0d)",
                           spacing, number, rec_previous[s], rec_marker[s], ratios, signs, spacing,
                           (example < 0) ? 0 : example,
                           rec_observed[s][COUNTS + ((example < 0) ? 0 : example)],
                           rec_expected[s][COUNTS + ((example < 0) ? 0 : example)]));
    endfunction

    // power windows at spacings of 32 cycles and less
    task automatic test_short_power();
        int     spacings[5];
        longint m;
        longint short_marker;
        int     number;
        spacings = '{32, 31, 16, 5, 1};
        random_classes();
        start_run(reciprocal_word(2048, 1'b0));
        m = cyc + 100;
        add_marker(m);
        m += 2048;
        add_marker(m);
        number = 2;
        foreach (spacings[i]) begin
            short_marker = m + spacings[i];
            add_marker(short_marker);
            add_marker(short_marker + 2048);
            add_marker(short_marker + 4096);
            run_until(short_marker + 2048 + 10);
            wait_done(number + 1, short_marker + 2048 + 2 * READOUT_LIMIT);
            expect_power_windows(number + 1, spacings[i]);
            number += 3;
            m = short_marker + 4096;
        end
        run_until(m + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
    endtask

    // coefficients of counters that the sweep does not reach in a short integration, and of the next integration
    function automatic void expect_sweep_counts(int number, int spacing);
        int s;
        int next;
        int unswept;
        int wrong;
        int others;
        int carried;
        int example;
        s = record_of(number);
        next = record_of(number + 1);
        if (s < 0 || next < 0 || rec_seen_count[s] != BEATS || rec_seen_count[next] != BEATS) begin
            fail($sformatf("short_sweep: integrations %0d and %0d (spacing %0d, then 2,048) were not reported in full",
                           number, number + 1, spacing));
            return;
        end
        unswept = 0;
        wrong = 0;
        others = 0;
        carried = 0;
        example = -1;
        for (int i = 0; i < COUNTS; i++) begin
            if (2 * (i % COUNTERS) >= spacing) begin
                unswept++;
                if (rec_count[s][i] != 0)
                    fail($sformatf("bench: count %0d of an unswept counter is %0d", i, rec_count[s][i]));
                if (rec_observed[s][i] != rec_expected[s][i]) begin
                    wrong++;
                    if (example < 0)
                        example = i;
                end
                if (rec_observed[next][i] != rec_expected[next][i])
                    carried++;
            end else if (rec_observed[s][i] != rec_expected[s][i]) begin
                others++;
            end
        end
        if (wrong > 0)
            fail($sformatf("short_sweep: spacing %0d (integration %0d, markers at %0d and %0d): %0d of the %0d coefficients of counters that no sweep reached differ (partition %0d counter %0d read %0d, a count of 0 gives %0d)",
                           spacing, number, rec_previous[s], rec_marker[s], wrong, unswept, example / COUNTERS,
                           example % COUNTERS,
                           rec_observed[s][example], rec_expected[s][example]));
        if (others > 0)
            fail($sformatf("short_sweep: spacing %0d (integration %0d): %0d coefficients of swept counters differ",
                           spacing, number, others));
        if (carried > 0)
            fail($sformatf("short_sweep: spacing %0d: %0d coefficients of integration %0d for the counters left unswept before it differ",
                           spacing, carried, number + 1));
    endfunction

    // spacings shorter than a sweep frame
    task automatic test_short_sweep();
        int     spacings[5];
        int     preceding[5];
        longint m;
        longint short_marker;
        int     number;
        spacings = '{422, 421, 494, 420, 300};
        preceding = '{2048, 2048, 2480, 2048, 2048};
        random_classes();
        start_run(reciprocal_word(2048, 1'b0));

        // both banks hold counts of earlier integrations before the first short one
        m = cyc + 100;
        add_marker(m);
        add_marker(m + 2048);
        m += 4096;
        add_marker(m);
        number = 3;
        foreach (spacings[i]) begin
            m += preceding[i];
            add_marker(m);
            short_marker = m + spacings[i];
            add_marker(short_marker);
            add_marker(short_marker + 2048);
            add_marker(short_marker + 4096);
            run_until(short_marker + 4096 - 100);
            wait_done(number + 3, short_marker + 4096);
            expect_sweep_counts(number + 2, spacings[i]);
            number += 4;
            m = short_marker + 4096;
        end
        run_until(m + 10);
        finish_readouts(cyc + 2 * READOUT_LIMIT);
    endtask

    // ------------------------------------------------------------------------------------------------------------
    // Main

    string tests[$];
    int    start;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
        void'(rnd());
        $readmemh("tests/cases/vv_grid.hex", file_grid);
        $readmemh("tests/cases/ief_table.hex", file_table);
        build_map();
        for (int r = 0; r < RECEIVERS; r++) begin
            common_class[r] = 0;
            magnitude_class[r] = 1;
            copy_of[r] = -1;
        end
        set_classes();
        for (int i = 0; i < GRID_WORDS; i++) begin
            grid_known[i] = 1'b0;
            grid_now[i] = 0;
        end
        for (int i = 0; i < TABLE_WORDS; i++) begin
            table_known[i] = 1'b0;
            table_now[i] = 0;
        end
        for (int s = 0; s < RECORDS; s++) begin
            rec_active[s] = 1'b0;
            rec_number[s] = -1;
        end
        for (int i = 0; i < 8; i++) begin
            reset_history[i] = 1'b1;
            snapshot_valid_history[i] = 1'b0;
            snapshot_data_history[i] = '0;
        end
        for (int i = 0; i < 3; i++) begin
            sticky_state[i] = FLAG_ZERO;
            sticky_unsure_until[i] = -1;
        end
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;

        $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

        // a list of tests runs them one after another, each from its own reset and the run's seed
        tests.delete();
        start = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                tests.push_back(test_name.substr(start, i - 1));
                start = i + 1;
            end
        foreach (tests[i]) begin
            if (i > 0) begin
                next_test();
                rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
                void'(rnd());
            end
            $display("test %s from cycle %0d", tests[i], cyc);
            case (tests[i])
                "workload": test_workload();
                "latency": test_latency();
                "reset": test_reset();
                "spacing": test_spacing();
                "handshake": test_handshake();
                "overrun": test_overrun();
                "tables": test_tables();
                "saturate": test_saturate();
                "arith": test_arith();
                "link_reset": test_link_reset();
                "overrun_edge": test_overrun_edge();
                "overrun_load": test_overrun_load();
                "short_power": test_short_power();
                "short_sweep": test_short_sweep();
                default: fail($sformatf("unknown test %s", tests[i]));
            endcase
        end
        $display("%0d cycles, %0d configuration words", cyc, words_accepted);
        finish_run();
    end

endmodule
