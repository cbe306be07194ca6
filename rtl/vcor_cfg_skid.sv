// Two-entry skid buffer of the configuration link, with cfg_ready from a flop
// In reset it stops accepting but keeps and passes on the words it holds, and clear empties it at the end of the reset.
module vcor_cfg_skid (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        test_mode,
    input  logic [31:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,
    output logic [31:0] out_data,
    output logic        out_valid,
    input  logic        out_take
);

    logic [1:0]  fill;
    logic [1:0]  fill_next;
    logic [31:0] head;
    logic [31:0] second;
    logic        push;
    logic        pop;
    logic        head_load;
    logic        second_load;
    logic        head_clk;
    logic        second_clk;

    assign push = in_valid && in_ready;
    assign pop = out_take && out_valid;
    assign out_valid = fill != 2'd0;
    assign out_data = head;

    // Occupancy
    always_comb begin
        fill_next = fill;
        if (push && !pop) begin
            fill_next = fill + 2'd1;
        end else if (pop && !push) begin
            fill_next = fill - 2'd1;
        end
    end

    // Occupancy register
    always_ff @(posedge clk) begin
        if (clear) begin
            fill <= 2'd0;
        end else begin
            fill <= fill_next;
        end
    end

    // Ready is registered, so it looks at the occupancy after this cycle
    // It falls in the cycle after rst_n, and the buffer is cleared only once rst_n is high again, so every word
    // that it accepts is passed on.
    always_ff @(posedge clk) begin
        in_ready <= rst_n && (clear || fill_next != 2'd2);
    end

    // Entry loads
    assign head_load = (push && (fill == 2'd0 || (fill == 2'd1 && pop))) || (pop && fill == 2'd2);
    assign second_load = push && fill == 2'd1 && !pop;

    clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load || clear),
        .test_en (test_mode),
        .gclk    (head_clk)
    );

    clock_gate u_second_gate (
        .clk     (clk),
        .en      (second_load || clear),
        .test_en (test_mode),
        .gclk    (second_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= fill == 2'd2 ? second : in_data;
    end

    always_ff @(posedge second_clk) begin
        second <= in_data;
    end

endmodule
