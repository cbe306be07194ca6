`timescale 1ns/1ps
// Unit bench of vcor_scale against the scale of the Valaam-COR interface, section Normalization:
// scale(c) = min((c * M) >> H, 65535), with the product computed here in 64 bits. The directed operands set each
// count bit under each mantissa bit, and count bit 25 under M[6], which reaches the carry-save tree's upper rows that
// magnitude counts of bench length never reach.
module vcor_scale_tb;

    localparam int LATENCY = 3;
    localparam int RANDOM_VECTORS = 200000;

    // ports
    logic        clk = 1'b0;
    logic [31:0] count = 32'd0;
    logic [15:0] mant = 16'd0;
    logic [5:0]  shift = 6'd0;
    logic [15:0] fraction;

    vcor_scale dut (
        .clk      (clk),
        .count    (count),
        .mant     (mant),
        .shift    (shift),
        .fraction (fraction)
    );

    // Clock: rising edges at n + 0.5 ns, falling edges at whole nanoseconds
    always #0.5 clk = !clk;

    int        errors = 0;
    int        checks = 0;
    longint    cycle = 0;
    logic [31:0] sent_count [$];
    logic [15:0] sent_mant [$];
    logic [5:0]  sent_shift [$];
    longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

    function automatic logic [63:0] random_word();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 7;
        rng_state ^= rng_state << 17;
        return rng_state;
    endfunction

    function automatic logic [15:0] reference(logic [31:0] c, logic [15:0] m, logic [5:0] h);
        logic [63:0] product;
        logic [63:0] shifted;
        product = 64'(c) * 64'(m);
        shifted = product >> h;
        return shifted > 64'd65535 ? 16'hffff : shifted[15:0];
    endfunction

    function automatic void finish_run();
        if (errors == 0) begin
            $display("PASS vcor_scale_tb: %0d products checked, %0d cycles", checks, cycle);
            $finish;
        end else begin
            $display("FAIL vcor_scale_tb: %0d errors in %0d products", errors, checks);
            $fatal(1, "vcor_scale_tb failed");
        end
    endfunction

    // One operand set a cycle, applied at the falling edge. The result of the set applied LATENCY cycles earlier is
    // checked at the same edge, before the new set goes in.
    task automatic apply(input logic [31:0] c, input logic [15:0] m, input logic [5:0] h);
        logic [15:0] expected;
        @(negedge clk);
        cycle++;
        if (sent_count.size() == LATENCY) begin
            expected = reference(sent_count[0], sent_mant[0], sent_shift[0]);
            checks++;
            if (fraction !== expected) begin
                errors++;
                if (errors <= 40) begin
                    $display("ERROR cycle %0d: count 0x%08x, M 0x%04x, H %0d: fraction 0x%04x, expected 0x%04x",
                             cycle, sent_count[0], sent_mant[0], sent_shift[0], fraction, expected);
                end
            end
            void'(sent_count.pop_front());
            void'(sent_mant.pop_front());
            void'(sent_shift.pop_front());
        end
        count = c;
        mant = m;
        shift = h;
        sent_count.push_back(c);
        sent_mant.push_back(m);
        sent_shift.push_back(h);
    endtask

    // Shift that puts product bit p at fraction bit 15, or 0 where p is below 15
    function automatic logic [5:0] shift_for(int p);
        return p > 15 ? 6'(p - 15) : 6'd0;
    endfunction

    initial begin
        #(real'(RANDOM_VECTORS + 100000));
        $display("ERROR watchdog: %0d cycles passed", cycle);
        errors++;
        finish_run();
    end

    initial begin
        logic [63:0] word;

        // Count bit 25 under M[6], the case of the tree's rows 6 to 8: alone, with row 7 set, with row 8 set, and
        // with low bits beside it, at shifts from 16 to 33, so that product bits 31 and 32 reach the fraction
        for (int h = 16; h <= 33; h++) begin
            apply(32'h0200_0000, 16'h0040, 6'(h));
            apply(32'h0200_0000, 16'h00c0, 6'(h));
            apply(32'h0280_0000, 16'h0140, 6'(h));
            apply(32'h0200_0000, 16'h0140, 6'(h));
            apply(32'h027f_ffff, 16'h0040, 6'(h));
            apply(32'h03ff_ffff, 16'h0041, 6'(h));
        end

        // Every count bit under every mantissa bit, the product bit placed at fraction bit 15 and one place above it
        for (int count_bit = 0; count_bit < 32; count_bit++) begin
            for (int mant_bit = 0; mant_bit < 16; mant_bit++) begin
                apply(32'd1 << count_bit, 16'd1 << mant_bit, shift_for(count_bit + mant_bit));
                apply(32'd1 << count_bit, 16'd1 << mant_bit, shift_for(count_bit + mant_bit + 1));
            end
        end

        // Largest operands at every shift
        for (int h = 0; h < 64; h++) begin
            apply(32'hffff_ffff, 16'hffff, 6'(h));
        end

        // Random operands, with the shift drawn near the product's top bit half the time
        for (int vector = 0; vector < RANDOM_VECTORS; vector++) begin
            word = random_word();
            if (word[62]) begin
                apply(word[31:0], word[47:32], word[53:48]);
            end else begin
                apply(word[31:0] >> word[52:48], word[47:32], 6'(16 + 32'(word[59:54]) % 28));
            end
        end

        // Drain the pipeline
        for (int flush = 0; flush < LATENCY; flush++) begin
            apply(32'd0, 16'd0, 6'd0);
        end

        finish_run();
    end

endmodule
