// Van Vleck normalization of one count per cycle, with the grid in four banks.
// The magnitude of the count is scaled by the reciprocal and split into a row cell and fraction, and the
// pair's mean threshold gives the column cell and fraction. The four neighbours are read in one cycle,
// one from each bank, interpolated over two carry-save stages, and the count's sign is restored.
module vcor_norm #(
    parameter int TAG_W = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [15:0]      mant,
    input  logic [5:0]       shift,
    input  logic             in_valid,
    input  logic [31:0]      in_count,
    input  logic [13:0]      in_ta,
    input  logic [13:0]      in_tb,
    input  logic [TAG_W-1:0] in_tag,
    input  logic             grid_we,
    input  logic             grid_clear,
    input  logic [9:0]       grid_addr,
    input  logic [31:0]      grid_wdata,
    output logic             out_valid,
    output logic [31:0]      out_value,
    output logic [TAG_W-1:0] out_tag
);

    localparam int LATENCY = 9;

    // Cycle after entry in which the bank pins see the address
    localparam int READ_STAGE = 4;

    logic [LATENCY:1]            valid;
    logic [LATENCY:1][TAG_W-1:0] tag;
    logic [LATENCY-1:1]          negative;

    logic [READ_STAGE:1]         write;
    logic [READ_STAGE:1][9:0]    write_addr;
    logic [READ_STAGE:1][31:0]   write_data;

    logic [31:0]                 magnitude_s1;
    logic [13:0]                 threshold_mean;
    logic [5:0]                  column_cell;
    logic                        column_clamp;
    logic [READ_STAGE:1][4:0]    column;
    logic [8:0]                  column_fraction_s1;
    logic [8:0]                  column_weight;
    logic [LATENCY-2:2][7:0]     column_select;
    logic [LATENCY-2:2]          column_full;

    logic [15:0]                 rho_s4;
    logic [20:8]                 row_scaled;
    logic [3:0]                  row_odd;
    logic [3:0]                  row_even;
    logic [3:0]                  column_odd;
    logic [3:0]                  column_even;
    logic [7:0]                  row_fraction_s5;
    logic                        row_low_s5;
    logic [8:0]                  row_weight;
    logic [7:0]                  row_select_s6;
    logic                        row_full_s6;

    logic [1:0]                  write_bank;
    logic [3:0]                  bank_ce;
    logic [3:0]                  bank_we;
    logic [3:0][7:0]             bank_addr;
    logic [3:0][31:0]            bank_rdata;
    logic [3:0][16:0]            bank_data_s6;

    logic [1:0][24:0]            even_rows;
    logic [1:0][24:0]            odd_rows;
    logic [1:0][24:0]            even_rows_s7;
    logic [1:0][24:0]            odd_rows_s7;
    logic [16:0]                 even_value;
    logic [16:0]                 odd_value;
    logic [2:0][24:0]            result_rows;
    logic [2:0][24:0]            result_rows_s8;
    logic [3:0][25:0]            signed_rows;
    logic [1:0][25:0]            signed_reduced;
    logic [17:0]                 signed_value;

    // Valid and grid write pipelines
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[LATENCY-1:1], in_valid};
        end
    end

    // A grid write taken just before a reset still reaches its bank, so the write pipeline is cleared only
    // with the link, after the reset has written every word that the link held.
    always_ff @(posedge clk) begin
        if (grid_clear) begin
            write <= '0;
        end else begin
            write <= {write[READ_STAGE-1:1], grid_we};
        end
    end

    // Tag and sign
    always_ff @(posedge clk) begin
        tag <= {tag[LATENCY-1:1], in_tag};
        negative <= {negative[LATENCY-2:1], in_count[31]};
    end

    assign out_valid = valid[LATENCY];
    assign out_tag = tag[LATENCY];

    // A grid write is delayed by as many cycles as a count takes to reach the bank pins, so it uses
    // the read slot that its own cycle left empty. The caller raises grid_we only with in_valid low,
    // so a count entered before the write reads the old word and a count entered after it the new one.
    // The bank writes the word READ_STAGE edges after the edge that samples grid_we, so the clock
    // must keep running until then.
    always_ff @(posedge clk) begin
        write_addr <= {write_addr[READ_STAGE-1:1], grid_addr};
        write_data <= {write_data[READ_STAGE-1:1], grid_wdata};
    end

    // Magnitude
    always_ff @(posedge clk) begin
        magnitude_s1 <= in_count[31] ? -in_count : in_count;
    end

    // Mean threshold, column cell and fraction
    assign threshold_mean = 14'((in_ta + 15'(in_tb)) >> 1);
    assign column_cell = threshold_mean[13:8];
    assign column_clamp = column_cell > 6'd30;

    always_ff @(posedge clk) begin
        column[1] <= column_clamp ? 5'd30 : column_cell[4:0];
        column_fraction_s1 <= column_clamp ? 9'd256 : {1'b0, threshold_mean[7:0]};
        column[READ_STAGE:2] <= column[READ_STAGE-1:1];
    end

    // Column weight
    // The two column interpolations are kept in bank order, even column as low and odd column as high.
    // When ct is odd, the odd column is ct itself and the even one ct + 1, so the weight of the odd
    // column becomes 256 - ft.
    assign column_weight = column[1][0] ? 9'd256 - column_fraction_s1 : column_fraction_s1;

    always_ff @(posedge clk) begin
        column_select <= {column_select[LATENCY-3:2], column_weight[7:0] | {8{column_weight[8]}}};
        column_full <= {column_full[LATENCY-3:2], column_weight[8]};
    end

    // Scale, cycles 1 to 3
    vcor_scale u_scale (
        .clk      (clk),
        .count    (magnitude_s1),
        .mant     (mant),
        .shift    (shift),
        .fraction (rho_s4)
    );

    // Row cell and fraction
    assign row_scaled = 13'(({rho_s4, 5'd0} - 21'(rho_s4)) >> 8);

    always_ff @(posedge clk) begin
        row_fraction_s5 <= row_scaled[15:8];
        row_low_s5 <= row_scaled[16];
    end

    // Row weight, exchanged in the same way when cr is odd
    assign row_weight = row_low_s5 ? 9'd256 - 9'(row_fraction_s5) : 9'(row_fraction_s5);

    always_ff @(posedge clk) begin
        row_select_s6 <= row_weight[7:0] | {8{row_weight[8]}};
        row_full_s6 <= row_weight[8];
    end

    // Bank addresses
    // Of the rows cr and cr + 1, the odd one has index cr[4:1] and the even one (cr + 1)[4:1].
    // Banks 2 and 3 hold the odd rows and banks 1 and 3 the odd columns.
    assign row_odd = row_scaled[20:17];
    assign row_even = row_scaled[20:17] + 4'(row_scaled[16]);
    assign column_odd = column[READ_STAGE][4:1];
    assign column_even = column[READ_STAGE][4:1] + 4'(column[READ_STAGE][0]);

    assign write_bank = {write_addr[READ_STAGE][5], write_addr[READ_STAGE][0]};

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_we[bank] = write[READ_STAGE] & (write_bank == 2'(bank));
            bank_ce[bank] = valid[READ_STAGE] | bank_we[bank];
            if (write[READ_STAGE]) begin
                bank_addr[bank] = {write_addr[READ_STAGE][9:6], write_addr[READ_STAGE][4:1]};
            end else begin
                bank_addr[bank] = {bank[1] ? row_odd : row_even, bank[0] ? column_odd : column_even};
            end
        end
    end

    // Grid banks
    sram_256x32 u_vv_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (write_data[READ_STAGE]),
        .rdata (bank_rdata[0])
    );

    sram_256x32 u_vv_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (write_data[READ_STAGE]),
        .rdata (bank_rdata[1])
    );

    sram_256x32 u_vv_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[2]),
        .wdata (write_data[READ_STAGE]),
        .rdata (bank_rdata[2])
    );

    sram_256x32 u_vv_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[3]),
        .wdata (write_data[READ_STAGE]),
        .rdata (bank_rdata[3])
    );

    // Bank outputs registered at the pins
    always_ff @(posedge clk) begin
        bank_data_s6[0] <= bank_rdata[0][16:0];
        bank_data_s6[1] <= bank_rdata[1][16:0];
        bank_data_s6[2] <= bank_rdata[2][16:0];
        bank_data_s6[3] <= bank_rdata[3][16:0];
    end

    // Interpolation along the row, in the even and the odd column
    // The corner swap is done on the weights: the even row always enters as low and the odd row as
    // high, and the row weight is 256 - fr when the row cell is odd. Both orders give the
    // same sum, so the result is unchanged and no multiplexer follows the bank register.
    vcor_norm_lerp u_even_column (
        .low     (bank_data_s6[0]),
        .high    (bank_data_s6[2]),
        .select  (row_select_s6),
        .full    (row_full_s6),
        .reduced (even_rows)
    );

    vcor_norm_lerp u_odd_column (
        .low     (bank_data_s6[1]),
        .high    (bank_data_s6[3]),
        .select  (row_select_s6),
        .full    (row_full_s6),
        .reduced (odd_rows)
    );

    always_ff @(posedge clk) begin
        even_rows_s7 <= even_rows;
        odd_rows_s7 <= odd_rows;
    end

    // Interpolation between the columns
    // The tree stops at three rows, and the last level is done with the sign in the next cycle.
    assign even_value = 17'((even_rows_s7[0] + even_rows_s7[1]) >> 8);
    assign odd_value = 17'((odd_rows_s7[0] + odd_rows_s7[1]) >> 8);

    vcor_norm_lerp #(
        .OUTPUTS (3)
    ) u_between_columns (
        .low     (even_value),
        .high    (odd_value),
        .select  (column_select[LATENCY-2]),
        .full    (column_full[LATENCY-2]),
        .reduced (result_rows)
    );

    always_ff @(posedge clk) begin
        result_rows_s8 <= result_rows;
    end

    // Sign restored
    // For a negative count the three rows are inverted and 258 is added, which gives 255 - total,
    // and its arithmetic shift by 8 is -(total >> 8). So the negation needs no add of its own.
    always_comb begin
        for (int row = 0; row < 3; row++) begin
            signed_rows[row] = {1'b0, result_rows_s8[row]} ^ {26{negative[LATENCY-1]}};
        end
        signed_rows[3] = negative[LATENCY-1] ? 26'd258 : 26'd0;
    end

    vcor_norm_csa_tree #(
        .WIDTH (26),
        .ROWS  (4)
    ) u_sign (
        .rows    (signed_rows),
        .reduced (signed_reduced)
    );

    assign signed_value = 18'((signed_reduced[0] + signed_reduced[1]) >> 8);

    always_ff @(posedge clk) begin
        out_value <= 32'(signed'(signed_value));
    end

endmodule
