// Readout sequencer, normalization and result stream
// Every marker but the first after reset starts a readout of 1,056 beats, one per cycle: the 32 sign counts and the
// 32 ratios from the power register file as their entries are written, then the 992 counts, read from the partitions
// and normalized. A beat is issued only while the FIFO has room for everything in flight. A marker that finds beats
// of the previous readout outside the FIFO drops them and records an overrun.
module vcor_readout (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_stream_n,
    input  logic         test_mode,
    input  logic         mark,
    input  logic         pw_valid,
    input  logic [4:0]   pw_receiver,
    input  logic [31:0]  pw_magnitude,
    input  logic [31:0]  pw_sign,
    input  logic [15:0]  recip_mant,
    input  logic [5:0]   recip_shift,
    input  logic [2:0]   clear_sticky,
    input  logic         packet_error,
    input  logic         tbl_req,
    input  logic         tbl_grid,
    input  logic [9:0]   tbl_addr,
    input  logic [31:0]  tbl_data,
    output logic         tbl_ack,
    input  logic         tbl_partial,
    input  logic         tbl_clear,
    output logic [3:0]   rd_en,
    output logic [31:0]  rd_addr,
    input  logic [127:0] rd_data,
    output logic [63:0]  res_data,
    output logic         res_valid,
    input  logic         res_ready
);

    function automatic int width_for(input int value);
        int width;
        width = 1;
        for (int bits = 1; bits < 31; bits++) begin
            if ((1 << bits) <= value) begin
                width = bits + 1;
            end
        end
        return width;
    endfunction

    // Must equal LATENCY of vcor_norm
    localparam int NORM_LATENCY = 9;
    // From rd_en at the partition's pins to its rd_data
    localparam int READ_LATENCY = 3;
    // Stage of the read line in which the count arrives and the ratios are read
    localparam int CAPTURE = READ_LATENCY + 1;
    // A beat holds a FIFO credit from the cycle after its issue until the output register takes it,
    // READ_LATENCY + NORM_LATENCY + 3 cycles, so one more entry keeps the full rate.
    localparam int FIFO_DEPTH = READ_LATENCY + NORM_LATENCY + 4;
    localparam int FILL_W = width_for(FIFO_DEPTH);
    localparam int HOLD_W = width_for(NORM_LATENCY);
    localparam int TAG_W = 16;
    localparam int WORD_W = 58;
    localparam logic [9:0] COEFFICIENTS = 10'd992;

    // Marker handling
    logic        reported;
    logic        start;
    logic        spacing_flag;
    logic [7:0]  number;
    logic [2:0]  sticky;
    logic [2:0]  sticky_field;
    logic [15:0] active_mant;
    logic [5:0]  active_shift;

    // Sequencer
    logic                  pipe_clk;
    logic                  running;
    logic                  overrun_started;
    logic                  table_flag;
    logic                  epoch;
    logic [6:0]            power_index;
    logic [9:0]            coefficient_index;
    logic [9:0]            return_index;
    logic [FILL_W-1:0]     occupancy;
    logic [FILL_W-1:0]     occupancy_issued;
    logic [FILL_W-1:0]     fifo_fill;
    logic                  fifo_pop;
    logic [5:0]            sign_count;
    logic                  count_valid;
    logic                  power_phase;
    logic                  all_issued;
    logic                  all_entered;
    logic                  unfinished;
    logic [3:0]            slot_gap;
    logic                  power_ready;
    logic                  beat_ready;
    logic                  room;
    logic                  slot_take;
    logic                  issue;
    logic                  issue_power;
    logic                  issue_coefficient;
    logic [3:0]            partition_select;
    logic [CAPTURE:1][3:0] read_line;
    logic [CAPTURE+1:1]    slot_line;
    logic [7:0]            read_address;

    // Power beats
    logic        power_valid;
    logic        power_is_ratio;
    logic [4:0]  power_receiver;
    logic [4:0]  first_index;
    logic [13:0] first_ratio;
    logic [31:0] first_sign;
    logic [13:0] second_ratio;
    logic [31:0] power_value;

    // Thresholds
    logic        ratio_valid;
    logic [4:0]  ratio_receiver;
    logic [13:0] ratio;
    logic [5:0]  ratio_count;

    // Coefficient beats
    logic [4:0]       pair_a;
    logic [4:0]       pair_b;
    logic             pair_lag;
    logic [4:0]       decode_a;
    logic [4:0]       decode_b;
    logic             decode_lag;
    logic [31:0]      capture_count;
    logic             capture_clk;
    logic [3:0]       norm_select;
    logic [13:0]      norm_ta;
    logic [13:0]      norm_tb;
    logic [TAG_W-1:0] norm_tag;
    logic [31:0]      norm_count;
    logic             norm_clk;
    logic [HOLD_W-1:0] norm_hold;
    logic             out_valid;
    logic [31:0]      out_value;
    logic [TAG_W-1:0] out_tag;

    // Tables
    logic tables_busy;
    logic ack_table;
    logic ack_slot;
    logic grid_we;
    logic table_we;

    // Results
    logic              coefficient_write;
    logic              power_write;
    logic              fifo_write;
    logic [WORD_W-1:0] fifo_word;
    logic [WORD_W-1:0] result_word;

    // Marker handling
    vcor_readout_marker u_marker (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .mark         (mark),
        .overrun      (unfinished),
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

    assign start = mark && reported;
    assign count_valid = pw_valid && running;

    // Thresholds
    vcor_readout_threshold u_threshold (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .start          (start),
        .count_valid    (count_valid),
        .count          (pw_magnitude),
        .mant           (active_mant),
        .shift          (active_shift),
        .table_we       (table_we),
        .table_addr     (tbl_addr[5:0]),
        .table_data     (tbl_data[27:0]),
        .ratio_valid    (ratio_valid),
        .ratio_receiver (ratio_receiver),
        .ratio          (ratio),
        .ratio_count    (ratio_count)
    );

    // Power register file
    assign first_index = power_valid ? power_receiver : pair_a;

    vcor_readout_power_file u_power_file (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .sign_we        (count_valid),
        .sign_receiver  (pw_receiver),
        .sign_data      (pw_sign),
        .ratio_we       (ratio_valid),
        .ratio_receiver (ratio_receiver),
        .ratio_data     (ratio),
        .first_index    (first_index),
        .second_index   (pair_b),
        .first_ratio    (first_ratio),
        .first_sign     (first_sign),
        .second_ratio   (second_ratio)
    );

    // Issue order: sign counts, ratios, then counts with the partition changing fastest
    // A power beat waits until its entry is written and a count until all ratios are, so the order holds at
    // any latency of the threshold unit.
    assign power_phase = !power_index[6];
    assign all_issued = coefficient_index == COEFFICIENTS;
    assign all_entered = all_issued && occupancy == fifo_fill;
    assign unfinished = running && !all_entered;
    assign power_ready = power_index[5] ? ratio_count > {1'b0, power_index[4:0]} : sign_count > {1'b0, power_index[4:0]};
    assign beat_ready = power_phase ? power_ready : ratio_count[5];
    assign room = occupancy < FILL_W'(FIFO_DEPTH);

    // Grid write slot
    // In a readout that began with an overrun, a waiting grid write takes one issue cycle in every 16 at most, so
    // that a long grid packet lengthens that readout by at most a sixteenth. The bubble that it
    // leaves reaches vcor_norm's input CAPTURE + 1 cycles later, and the write is taken there.
    assign slot_take = running && overrun_started && tbl_req && tbl_grid && slot_gap == 4'd0 && !all_issued;

    assign issue = running && !all_issued && beat_ready && room && !slot_take;
    assign issue_power = issue && power_phase;
    assign issue_coefficient = issue && !power_phase;

    always_comb begin
        partition_select = 4'd0;
        partition_select[coefficient_index[1:0]] = issue_coefficient;
    end

    // Sequencer clock, open through a readout and in the marker's cycle
    clock_gate u_pipe_gate (
        .clk     (clk),
        .en      (running || mark || !rst_n),
        .test_en (test_mode),
        .gclk    (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            overrun_started <= 1'b0;
            table_flag <= 1'b0;
            epoch <= 1'b0;
            power_index <= 7'd0;
            coefficient_index <= 10'd0;
            return_index <= 10'd0;
            sign_count <= 6'd0;
            read_line <= '0;
            slot_line <= '0;
            slot_gap <= 4'd0;
            norm_select <= 4'd0;
            power_valid <= 1'b0;
        end else if (mark) begin
            running <= reported;
            overrun_started <= unfinished;
            table_flag <= tbl_partial;
            epoch <= !epoch;
            power_index <= 7'd0;
            coefficient_index <= 10'd0;
            return_index <= 10'd0;
            sign_count <= 6'd0;
            read_line <= '0;
            slot_line <= '0;
            slot_gap <= 4'd0;
            norm_select <= 4'd0;
            power_valid <= 1'b0;
        end else begin
            if (all_entered) begin
                running <= 1'b0;
            end
            if (slot_take) begin
                slot_gap <= 4'd15;
            end else if (slot_gap != 4'd0) begin
                slot_gap <= slot_gap - 4'd1;
            end
            if (slot_line[CAPTURE] || tbl_ack) begin
                table_flag <= 1'b1;
            end
            if (issue_power) begin
                power_index <= power_index + 7'd1;
            end
            if (issue_coefficient) begin
                coefficient_index <= coefficient_index + 10'd1;
            end
            if (read_line[CAPTURE-1] != 4'd0) begin
                return_index <= return_index + 10'd1;
            end
            if (count_valid && !sign_count[5]) begin
                sign_count <= sign_count + 6'd1;
            end
            read_line <= {read_line[CAPTURE-1:1], partition_select};
            slot_line <= {slot_line[CAPTURE:1], slot_take};
            norm_select <= read_line[CAPTURE];
            power_valid <= issue_power;
        end
    end

    // FIFO entries held by beats in the FIFO or in flight
    // It runs on the free clock because the FIFO drains after the readout ends. A marker drops the beats in flight.
    assign occupancy_issued = occupancy + FILL_W'(issue);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= '0;
        end else if (mark) begin
            occupancy <= fifo_fill - FILL_W'(fifo_pop);
        end else begin
            occupancy <= fifo_pop ? occupancy_issued - 1'b1 : occupancy_issued;
        end
    end

    // Stage registers without reset
    always_ff @(posedge pipe_clk) begin
        read_address <= coefficient_index[9:2];
        power_is_ratio <= power_index[5];
        power_receiver <= power_index[4:0];
        pair_a <= decode_a;
        pair_b <= decode_b;
        pair_lag <= decode_lag;
        norm_ta <= first_ratio;
        norm_tb <= second_ratio;
        norm_tag <= {epoch, pair_lag, table_flag, sticky_field, pair_a, pair_b};
    end

    // Partition read
    assign rd_en = read_line[1];
    assign rd_addr = {4{read_address}};

    // Receivers of the count one stage before it arrives
    vcor_readout_pair u_pair (
        .partition  (return_index[1:0]),
        .address    (return_index[9:2]),
        .receiver_a (decode_a),
        .receiver_b (decode_b),
        .lag        (decode_lag)
    );

    // Count capture
    // The partition's word is selected on the way into one register, so the count leaves a flop for vcor_norm.
    always_comb begin
        capture_count = 32'd0;
        for (int partition = 0; partition < 4; partition++) begin
            if (read_line[CAPTURE][partition]) begin
                capture_count = capture_count | rd_data[32*partition+:32];
            end
        end
    end

    clock_gate u_capture_gate (
        .clk     (clk),
        .en      (read_line[CAPTURE] != 4'd0 || !rst_n),
        .test_en (test_mode),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        norm_count <= capture_count;
    end

    // Normalization
    // The clock stays open for NORM_LATENCY cycles after a grid write, so the write leaves the pipeline.
    clock_gate u_norm_gate (
        .clk     (clk),
        .en      (running || grid_we || norm_hold != '0 || !rst_n),
        .test_en (test_mode),
        .gclk    (norm_clk)
    );

    always_ff @(posedge norm_clk) begin
        if (!rst_n) begin
            norm_hold <= '0;
        end else if (grid_we) begin
            norm_hold <= HOLD_W'(NORM_LATENCY);
        end else if (norm_hold != '0) begin
            norm_hold <= norm_hold - 1'b1;
        end
    end

    vcor_norm #(
        .TAG_W (TAG_W)
    ) u_norm (
        .clk        (norm_clk),
        .rst_n      (rst_n),
        .mant       (active_mant),
        .shift      (active_shift),
        .in_valid   (norm_select != 4'd0),
        .in_count   (norm_count),
        .in_ta      (norm_ta),
        .in_tb      (norm_tb),
        .in_tag     (norm_tag),
        .grid_we    (grid_we),
        .grid_clear (tbl_clear),
        .grid_addr  (tbl_addr),
        .grid_wdata (tbl_data),
        .out_valid  (out_valid),
        .out_value  (out_value),
        .out_tag    (out_tag)
    );

    // Table writes
    // A write waits while the readout still reads a table. In a readout that began with an overrun, a table
    // entry is written once the ratios are done and a grid point in its slot, and later beats carry the flag.
    // While the link is in reset every write it still holds is taken at once, since no beat read then reaches
    // the port.
    assign tables_busy = running && (!all_issued || read_line != '0 || norm_select != 4'd0 || slot_line != '0);
    assign ack_table = running && overrun_started && !tbl_grid && ratio_count[5];
    assign ack_slot = slot_line[CAPTURE+1] && tbl_grid;
    assign tbl_ack = tbl_req && (!rst_stream_n || !tables_busy || ack_table || ack_slot);
    assign grid_we = tbl_ack && tbl_grid;
    assign table_we = tbl_ack && !tbl_grid;

    // Result beats
    // The beat carries the sticky bits as spacing, overrun, packet from bit 58 down.
    assign sticky_field = {sticky[0], sticky[1], sticky[2]};

    // A count's tag carries the readout's epoch, so counts still in vcor_norm when an overrun ends their readout
    // are dropped at its output. Power beats enter the FIFO before the first count can arrive.
    assign coefficient_write = out_valid && out_tag[TAG_W-1] == epoch && !mark;
    assign power_write = power_valid && !mark;
    assign fifo_write = coefficient_write || power_write;
    assign power_value = power_is_ratio ? {18'd0, first_ratio} : first_sign;

    always_comb begin
        if (coefficient_write) begin
            fifo_word = {2'd0, out_tag[14], spacing_flag, out_tag[13:10], number, out_tag[9:0], out_value};
        end else begin
            fifo_word = {power_is_ratio ? 2'd1 : 2'd2, 1'b0, spacing_flag, table_flag, sticky_field, number, power_receiver, 5'd0, power_value};
        end
    end

    vcor_readout_fifo #(
        .DEPTH  (FIFO_DEPTH),
        .WIDTH  (WORD_W),
        .FILL_W (FILL_W)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_stream_n),
        .test_mode  (test_mode),
        .write      (fifo_write),
        .write_data (fifo_word),
        .fill       (fifo_fill),
        .pop        (fifo_pop),
        .res_valid  (res_valid),
        .res_word   (result_word),
        .res_ready  (res_ready)
    );

    assign res_data = {result_word[57:32], 6'd0, result_word[31:0]};

endmodule
