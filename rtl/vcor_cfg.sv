// Configuration decoder
// Link words pass a two-entry skid buffer and a word register and are decoded in order into the RECIP register,
// CLEAR and packet error pulses, and grid or table writes that are held on tbl_req until the readout takes them.
// A waiting write stops the decoder, so the skid buffer fills and cfg_ready falls. In reset the link accepts no
// word but decodes and writes every word it holds, and its state is cleared in the cycle after rst_n rises.
module vcor_cfg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [31:0] cfg_data,
    input  logic        cfg_valid,
    output logic        cfg_ready,
    output logic [15:0] recip_mant,
    output logic [5:0]  recip_shift,
    output logic [2:0]  clear_sticky,
    output logic        packet_error,
    output logic        tbl_req,
    output logic        tbl_grid,
    output logic [9:0]  tbl_addr,
    output logic [31:0] tbl_data,
    input  logic        tbl_ack,
    output logic        tbl_partial,
    output logic        link_clear
);

    localparam logic [1:0] OPCODE_REGISTER = 2'd1;
    localparam logic [1:0] OPCODE_GRID = 2'd2;

    logic [31:0] link_data;
    logic        link_valid;
    logic        link_take;
    logic [31:0] word;
    logic        word_valid;
    logic        word_clk;
    logic        advance;
    logic        in_packet;
    logic [1:0]  opcode;
    logic [11:0] remaining;
    logic [16:0] address;
    logic        decode_clk;
    logic        header_known;
    logic        header_opens;
    logic        address_in_range;
    logic        write_recip;
    logic        write_clear;
    logic        write_table;
    logic        word_error;
    logic        data_load;
    logic        data_clk;
    logic        recip_load;
    logic        recip_clk;
    logic        reset_seen_n;

    // End of reset
    // The words held at a reset are written first, and at most four take four cycles, well inside the
    // shortest reset. The clear follows in the first cycle in which rst_n is high again.
    always_ff @(posedge clk) begin
        reset_seen_n <= rst_n;
    end

    assign link_clear = rst_n && !reset_seen_n;

    // Skid buffer
    vcor_cfg_skid u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (link_clear),
        .test_mode (test_mode),
        .in_data   (cfg_data),
        .in_valid  (cfg_valid),
        .in_ready  (cfg_ready),
        .out_data  (link_data),
        .out_valid (link_valid),
        .out_take  (link_take)
    );

    // Word register
    // The readout latches RECIP three cycles after a marker is at the port. With this stage a data word reaches
    // RECIP four cycles after the link accepts it, so a word accepted in the marker's cycle misses that latch.
    assign advance = word_valid && (!tbl_req || tbl_ack);
    assign link_take = link_valid && (!word_valid || advance);

    always_ff @(posedge clk) begin
        if (link_clear) begin
            word_valid <= 1'b0;
        end else if (link_take) begin
            word_valid <= 1'b1;
        end else if (advance) begin
            word_valid <= 1'b0;
        end
    end

    clock_gate u_word_gate (
        .clk     (clk),
        .en      (link_take || link_clear),
        .test_en (test_mode),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= link_data;
    end

    // Header and data word decode
    assign header_known = word[31:30] == 2'd0 && word[29:28] != 2'd0;
    assign header_opens = header_known && word[27:16] != 12'd0;

    always_comb begin
        if (opcode == OPCODE_REGISTER) begin
            address_in_range = address[16:1] == 16'd0;
        end else if (opcode == OPCODE_GRID) begin
            address_in_range = address[16:10] == 7'd0;
        end else begin
            address_in_range = address[16:6] == 11'd0;
        end
    end

    assign write_recip = advance && in_packet && address_in_range && opcode == OPCODE_REGISTER && !address[0];
    assign write_clear = advance && in_packet && address_in_range && opcode == OPCODE_REGISTER && address[0];
    assign write_table = advance && in_packet && address_in_range && opcode != OPCODE_REGISTER;
    assign word_error = advance && (in_packet ? !address_in_range : !header_known);

    // Packet state
    always_ff @(posedge clk) begin
        if (link_clear) begin
            in_packet <= 1'b0;
        end else if (advance) begin
            in_packet <= in_packet ? remaining != 12'd1 : header_opens;
        end
    end

    clock_gate u_decode_gate (
        .clk     (clk),
        .en      (advance || link_clear),
        .test_en (test_mode),
        .gclk    (decode_clk)
    );

    always_ff @(posedge decode_clk) begin
        if (in_packet) begin
            remaining <= remaining - 12'd1;
            address <= address + 17'd1;
        end else begin
            opcode <= word[29:28];
            remaining <= word[27:16];
            address <= {1'b0, word[15:0]};
        end
    end

    // Pulses to the readout
    always_ff @(posedge clk) begin
        if (link_clear) begin
            clear_sticky <= 3'd0;
            packet_error <= 1'b0;
            recip_load <= 1'b0;
        end else begin
            clear_sticky <= write_clear ? word[2:0] : 3'd0;
            packet_error <= word_error;
            recip_load <= write_recip;
        end
    end

    // Table write request
    always_ff @(posedge clk) begin
        if (link_clear) begin
            tbl_req <= 1'b0;
        end else if (write_table) begin
            tbl_req <= 1'b1;
        end else if (tbl_ack) begin
            tbl_req <= 1'b0;
        end
    end

    // The write register holds every data word, so it also stages the RECIP value for one cycle
    assign data_load = advance && in_packet;

    clock_gate u_data_gate (
        .clk     (clk),
        .en      (data_load || link_clear),
        .test_en (test_mode),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        tbl_grid <= opcode == OPCODE_GRID;
        tbl_addr <= address[9:0];
        tbl_data <= word;
    end

    assign tbl_partial = (in_packet && opcode != OPCODE_REGISTER) || tbl_req;

    // RECIP
    clock_gate u_recip_gate (
        .clk     (clk),
        .en      (recip_load || link_clear),
        .test_en (test_mode),
        .gclk    (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
        if (link_clear) begin
            recip_mant <= 16'd0;
            recip_shift <= 6'd0;
        end else begin
            recip_mant <= tbl_data[15:0];
            recip_shift <= tbl_data[21:16];
        end
    end

endmodule
