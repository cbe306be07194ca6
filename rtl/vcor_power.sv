// Magnitude and sign counters of the 32 receivers, fed by the power copy of the sample word.
// The word is registered at the pins (S3), turned into per-receiver increments (S4) and added into
// 64 counters of 32 bits, which are never gated. Receiver r is read and restarted r cycles after the
// marker reaches S4, so each window spans the marker spacing exactly, and its two counts reach the
// readout through a two-stage AND-OR select, one receiver per cycle. A marker cancels the reads still
// due for the one before it, whose readout it ends, but not their restarts.
module vcor_power (
    input  logic         clk,
    input  logic         s2_rst_n,
    input  logic         s2_frame,
    input  logic [127:0] s2_data,
    output logic         mark_s3,
    output logic         rst_s3_n,
    output logic         pw_valid,
    output logic [4:0]   pw_receiver,
    output logic [31:0]  pw_magnitude,
    output logic [31:0]  pw_sign
);

    localparam int RECEIVERS = 32;
    localparam int GROUPS = 4;
    localparam int GROUP_SIZE = RECEIVERS / GROUPS;

    logic [127:0] data_s3;
    logic         rst_s4_n;
    logic         mark_s4;
    logic [RECEIVERS-1:0][1:0] magnitude_increment;
    logic [RECEIVERS-1:0][1:0] sign_increment;

    logic [RECEIVERS-1:1] restart_delay;
    logic [RECEIVERS-1:0] restart;
    logic [RECEIVERS-1:1] read_delay;
    logic [RECEIVERS-1:0] read;
    logic [RECEIVERS-1:0] capture;

    logic [RECEIVERS-1:0][31:0] magnitude_count;
    logic [RECEIVERS-1:0][31:0] sign_count;

    logic [GROUPS-1:0][31:0] group_magnitude_select;
    logic [GROUPS-1:0][31:0] group_sign_select;
    logic [GROUPS-1:0][1:0]  group_magnitude_increment_select;
    logic [GROUPS-1:0][1:0]  group_sign_increment_select;
    logic [GROUPS-1:0][31:0] group_magnitude;
    logic [GROUPS-1:0][31:0] group_sign;
    logic [GROUPS-1:0][1:0]  group_magnitude_increment;
    logic [GROUPS-1:0][1:0]  group_sign_increment;
    logic [31:0]             magnitude_select;
    logic [31:0]             sign_select;
    logic [1:0]              magnitude_increment_select;
    logic [1:0]              sign_increment_select;
    logic [4:0]              receiver_select;

    // S3 input register
    always_ff @(posedge clk) begin
        rst_s3_n <= s2_rst_n;
        mark_s3 <= s2_frame & s2_rst_n;
        data_s3 <= s2_data;
    end

    // S4 increments, 0 to 2 per cycle and 0 for a word in reset
    always_ff @(posedge clk) begin
        rst_s4_n <= rst_s3_n;
        mark_s4 <= mark_s3 & rst_s3_n;
        for (int r = 0; r < RECEIVERS; r++) begin
            magnitude_increment[r] <= ({1'b0, data_s3[4*r+1]} + {1'b0, data_s3[4*r+3]}) & {2{rst_s3_n}};
            sign_increment[r] <= ({1'b0, data_s3[4*r]} + {1'b0, data_s3[4*r+2]}) & {2{rst_s3_n}};
        end
    end

    // Restart and read schedules
    // Counter r restarts in cycle m + 4 + r and is captured for the readout one cycle earlier. At a spacing
    // of 32 cycles or less the previous marker's reads would meet the new ones in the select, so the new
    // marker drops them from the read schedule in the cycle in which it reaches S3.
    assign restart = {restart_delay, mark_s4};
    assign read = {read_delay, mark_s4};
    assign capture = {read[RECEIVERS-2:0] & {(RECEIVERS-1){!mark_s3}}, mark_s3};

    always_ff @(posedge clk) begin
        if (!rst_s3_n) begin
            restart_delay <= '0;
            read_delay <= '0;
        end else begin
            restart_delay <= restart[RECEIVERS-2:0];
            read_delay <= read[RECEIVERS-2:0] & {(RECEIVERS-1){!mark_s3}};
        end
    end

    // Counters
    // A restart loads the increment of the cycle, so no sample is lost between two windows, and
    // a word in reset loads its zero increment.
    always_ff @(posedge clk) begin
        for (int r = 0; r < RECEIVERS; r++) begin
            if (!rst_s4_n || restart[r]) begin
                magnitude_count[r] <= {30'd0, magnitude_increment[r]};
                sign_count[r] <= {30'd0, sign_increment[r]};
            end else begin
                magnitude_count[r] <= magnitude_count[r] + {30'd0, magnitude_increment[r]};
                sign_count[r] <= sign_count[r] + {30'd0, sign_increment[r]};
            end
        end
    end

    // Select stage 1: one receiver of each group of eight
    // The count is taken without its last increment, which is carried beside it, to keep the
    // counter's adder out of the select path. Group registers are zero in every cycle without a read.
    // At a spacing of one cycle the read meets the previous marker's restart, and the window is that
    // cycle's increment alone.
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_magnitude_select[g] = '0;
            group_sign_select[g] = '0;
            group_magnitude_increment_select[g] = '0;
            group_sign_increment_select[g] = '0;
            for (int i = 0; i < GROUP_SIZE; i++) begin
                group_magnitude_select[g] |= {32{capture[GROUP_SIZE*g+i] && !restart[GROUP_SIZE*g+i]}} & magnitude_count[GROUP_SIZE*g+i];
                group_sign_select[g] |= {32{capture[GROUP_SIZE*g+i] && !restart[GROUP_SIZE*g+i]}} & sign_count[GROUP_SIZE*g+i];
                group_magnitude_increment_select[g] |= {2{capture[GROUP_SIZE*g+i]}} & magnitude_increment[GROUP_SIZE*g+i];
                group_sign_increment_select[g] |= {2{capture[GROUP_SIZE*g+i]}} & sign_increment[GROUP_SIZE*g+i];
            end
        end
    end

    always_ff @(posedge clk) begin
        group_magnitude <= group_magnitude_select;
        group_sign <= group_sign_select;
        group_magnitude_increment <= group_magnitude_increment_select;
        group_sign_increment <= group_sign_increment_select;
    end

    // Select stage 2: merge the groups
    always_comb begin
        magnitude_select = '0;
        sign_select = '0;
        magnitude_increment_select = '0;
        sign_increment_select = '0;
        for (int g = 0; g < GROUPS; g++) begin
            magnitude_select |= group_magnitude[g];
            sign_select |= group_sign[g];
            magnitude_increment_select |= group_magnitude_increment[g];
            sign_increment_select |= group_sign_increment[g];
        end
    end

    // Receiver number of the read
    always_comb begin
        receiver_select = '0;
        for (int r = 0; r < RECEIVERS; r++) begin
            receiver_select |= {5{read[r]}} & 5'(r);
        end
    end

    // Output register, with the last increment added
    // A read due in the cycle in which a new marker reaches S3 is dropped as well.
    always_ff @(posedge clk) begin
        pw_valid <= |read && !mark_s3;
        pw_receiver <= receiver_select;
        pw_magnitude <= magnitude_select + {30'd0, magnitude_increment_select};
        pw_sign <= sign_select + {30'd0, sign_increment_select};
    end

endmodule
