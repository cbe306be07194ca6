`timescale 1ns/1ps
// Unit bench of vcor_readout_marker: spacing flag, sticky bits, integration number and control latch.
// The rules are those of the Valaam-COR interface, sections Integration and Where requests meet (Spacing). The last
// case holds one marker spacing of 2^28 + 2,048 cycles, so that bit 28 of the stored spacing decides the flag of the
// next integration. Only the ports are driven, and the spacing counter has no load, so that case takes 2^28 cycles.
module vcor_readout_marker_tb;

    localparam longint LONG_SPACING = (64'd1 << 28) + 64'd2048;
    localparam longint RANGE_LOW = 2048;
    localparam longint RANGE_HIGH = (64'd1 << 30) - 1;
    localparam longint WATCHDOG_CYCLES = (64'd1 << 28) + (64'd1 << 22);

    // ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        mark = 1'b0;
    logic        overrun = 1'b0;
    logic [15:0] recip_mant = 16'd0;
    logic [5:0]  recip_shift = 6'd0;
    logic [2:0]  clear_sticky = 3'd0;
    logic        packet_error = 1'b0;
    logic        reported;
    logic        spacing_flag;
    logic [7:0]  number;
    logic [2:0]  sticky;
    logic [15:0] active_mant;
    logic [5:0]  active_shift;

    vcor_readout_marker dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .mark         (mark),
        .overrun      (overrun),
        .recip_mant   (recip_mant),
        .recip_shift  (recip_shift),
        .clear_sticky (clear_sticky),
        .packet_error (packet_error),
        .reported     (reported),
        .spacing_flag (spacing_flag),
        .number       (number),
        .sticky       (sticky),
        .active_mant  (active_mant),
        .active_shift (active_shift)
    );

    // Clock: rising edges at n + 0.5 ns, falling edges at whole nanoseconds
    always #0.5 clk = !clk;

    // Reference state, from the document's rules
    int     errors = 0;
    int     checks = 0;
    int     markers = 0;
    int     all_markers = 0;
    longint cycle = 0;
    longint since_marker = 0;
    longint previous_spacing = 0;
    logic   expected_sticky_spacing = 1'b0;
    logic   expected_sticky_overrun = 1'b0;
    logic   expected_sticky_packet = 1'b0;
    longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

    function automatic int unsigned random_word();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 7;
        rng_state ^= rng_state << 17;
        return rng_state[31:0];
    endfunction

    function automatic void finish_run();
        if (errors == 0) begin
            $display("PASS vcor_readout_marker_tb: %0d markers, %0d checks, %0d cycles", all_markers, checks, cycle);
            $finish;
        end else begin
            $display("FAIL vcor_readout_marker_tb: %0d errors in %0d checks", errors, checks);
            $fatal(1, "vcor_readout_marker_tb failed");
        end
    endfunction

    // verilator lint_off WIDTHEXPAND
    function automatic void check(string what, longint value, longint expected);
        checks++;
        if (value != expected) begin
            errors++;
            if (errors <= 40) begin
                $display("ERROR cycle %0d, marker %0d: %s is %0d, expected %0d", cycle, markers, what, value, expected);
            end
        end
    endfunction

    // Advance to the falling edge n cycles later. Inputs change at falling edges only. The wait is one delay rather
    // than n event controls, to keep the 2^28-cycle case short.
    task automatic advance(input longint cycles);
        if (cycles > 0) begin
            // verilator lint_off ZERODLY
            #(real'(cycles) - 0.25);
            // verilator lint_on ZERODLY
            @(negedge clk);
            cycle += cycles;
            since_marker += cycles;
        end
    endtask

    task automatic check_sticky();
        check("sticky[0] (spacing)", sticky[0], expected_sticky_spacing);
        check("sticky[1] (overrun)", sticky[1], expected_sticky_overrun);
        check("sticky[2] (packet)", sticky[2], expected_sticky_packet);
    endtask

    // Reset of 8 cycles, then the state that the document gives after reset
    task automatic reset_unit();
        rst_n = 1'b0;
        mark = 1'b0;
        advance(8);
        rst_n = 1'b1;
        since_marker = 0;
        markers = 0;
        previous_spacing = 0;
        expected_sticky_spacing = 1'b0;
        expected_sticky_overrun = 1'b0;
        expected_sticky_packet = 1'b0;
        check("reported after reset", reported, 0);
        check("number after reset", number, 0);
        check_sticky();
    endtask

    // A marker `spacing` cycles after the previous one, with a new reciprocal and the overrun input as given. For the
    // first marker after reset, `spacing` counts from the reset release and nothing is compared with it. The cycles
    // spent since the previous marker (clears, resets) are part of the spacing.
    task automatic marker(input longint spacing, input logic with_overrun, input logic clear_spacing);
        logic [15:0] mant;
        logic [5:0]  shift;
        logic        changed;
        logic        out_of_range;
        logic        first_reported;

        if (since_marker >= spacing) begin
            $display("ERROR cycle %0d: bench sequence, %0d cycles already past the previous marker, spacing %0d",
                     cycle, since_marker, spacing);
            errors++;
            finish_run();
        end
        advance(spacing - since_marker);
        mant = 16'(random_word());
        shift = 6'(random_word());
        recip_mant = mant;
        recip_shift = shift;
        mark = 1'b1;
        overrun = with_overrun;
        clear_sticky = {2'b00, clear_spacing};
        check("reported before marker", reported, markers > 0);
        since_marker = 0;
        advance(1);
        mark = 1'b0;
        overrun = 1'b0;
        clear_sticky = 3'd0;
        recip_mant = 16'(random_word());
        recip_shift = 6'(random_word());
        markers++;
        all_markers++;

        first_reported = markers == 2;
        changed = markers >= 3 && spacing != previous_spacing;
        out_of_range = spacing < RANGE_LOW || spacing > RANGE_HIGH;
        if (markers >= 2) begin
            check("spacing_flag", spacing_flag, first_reported || changed || out_of_range);
            if (changed || out_of_range) begin
                expected_sticky_spacing = 1'b1;
            end else if (clear_spacing) begin
                expected_sticky_spacing = 1'b0;
            end
        end else if (clear_spacing) begin
            expected_sticky_spacing = 1'b0;
        end
        if (with_overrun) begin
            expected_sticky_overrun = 1'b1;
        end
        previous_spacing = spacing;

        check("reported", reported, 1);
        check("number", number, markers % 256);
        check("active_mant", active_mant, mant);
        check("active_shift", active_shift, shift);
        check_sticky();
    endtask

    // One-cycle clear of sticky bits
    task automatic clear(input logic [2:0] bits);
        clear_sticky = bits;
        advance(1);
        clear_sticky = 3'd0;
        if (bits[0]) expected_sticky_spacing = 1'b0;
        if (bits[1]) expected_sticky_overrun = 1'b0;
        if (bits[2]) expected_sticky_packet = 1'b0;
        check_sticky();
    endtask

    initial begin
        #(real'(WATCHDOG_CYCLES));
        $display("ERROR watchdog: %0d cycles passed", WATCHDOG_CYCLES);
        errors++;
        finish_run();
    end

    initial begin
        longint walk;

        advance(1);
        reset_unit();

        // First marker not reported, the second always flagged
        marker(100, 1'b0, 1'b0);
        marker(3000, 1'b0, 1'b0);
        marker(3000, 1'b0, 1'b0);

        // Change of spacing, clear, steady, then out of range twice and a clear in the cycle of an error
        marker(2500, 1'b0, 1'b0);
        clear(3'b001);
        marker(2500, 1'b0, 1'b0);
        marker(2047, 1'b0, 1'b0);
        marker(2047, 1'b0, 1'b1);
        clear(3'b001);
        marker(2048, 1'b0, 1'b0);
        marker(2048, 1'b0, 1'b1);

        // Overrun and packet error sticky bits, each cleared alone
        marker(2048, 1'b1, 1'b0);
        packet_error = 1'b1;
        advance(1);
        packet_error = 1'b0;
        expected_sticky_packet = 1'b1;
        check_sticky();
        clear(3'b010);
        clear(3'b100);

        // Every bit of the stored spacing up to bit 17: a spacing with that bit set, repeated, then one without it
        for (int bit_index = 0; bit_index <= 17; bit_index++) begin
            walk = RANGE_LOW + (64'd1 << bit_index);
            marker(walk, 1'b0, 1'b0);
            marker(walk, 1'b0, 1'b0);
            marker(RANGE_LOW + 1, 1'b0, 1'b0);
        end
        clear(3'b001);

        // A reset in mid-integration clears the history, and the next two markers behave as after the first reset
        advance(777);
        reset_unit();
        marker(5000, 1'b0, 1'b0);
        marker(2048, 1'b0, 1'b0);
        marker(2048, 1'b0, 1'b0);

        // Bit 28: a spacing of 2^28 + 2,048 cycles, then 2,048 again. The stored spacing must keep bit 28, or the
        // second spacing reads as unchanged and loses its flag and its sticky bit.
        marker(LONG_SPACING, 1'b0, 1'b0);
        clear(3'b001);
        marker(RANGE_LOW, 1'b0, 1'b0);
        marker(RANGE_LOW, 1'b0, 1'b0);

        finish_run();
    end

endmodule
