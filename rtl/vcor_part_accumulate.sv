// Accumulator read-modify-write and readout port of the two banks.
// A sweep in cycle c reads its counter's word from the current bank, the word is registered
// in c+1, the swept count is added in c+2 and the sum is written back in c+3, a cycle in which
// that bank has no sweep read. In a first frame the read is skipped and the count is written alone.
// The readout reads the other bank one cycle after rd_en and registers the word one cycle later. A counter
// that no sweep has written since that bank's last swap reads as 0.
module vcor_part_accumulate #(
    parameter int SHORT_W = 12
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                sweep_active,
    input  logic [7:0]          sweep_index,
    input  logic                sweep_first,
    input  logic                sweep_bank,
    input  logic [SHORT_W-1:0]  swept,

    input  logic                rd_en,
    input  logic [7:0]          rd_addr,
    output logic [31:0]         rd_data,

    output logic [1:0]          bank_ce,
    output logic [1:0]          bank_we,
    output logic [1:0][7:0]     bank_addr,
    output logic [31:0]         bank_wdata,
    input  logic [1:0][31:0]    bank_rdata
);

    logic        sweep_read;
    logic        fetch_valid;
    logic        fetch_read;
    logic        fetch_bank;
    logic [7:0]  fetch_index;
    logic        add_valid;
    logic        add_bank;
    logic [7:0]  add_index;
    logic        write_valid;
    logic        write_bank;
    logic [7:0]  write_index;
    logic [31:0] old_value;
    logic [31:0] swept_wide;
    logic [31:0] sum;
    logic        readout_en;
    logic [7:0]  readout_addr;
    logic        readout_returned;
    logic        readout_bank;
    logic        readout_written;
    logic        last_bank;
    logic [8:0]  written;
    logic [8:0]  readout_limit;

    assign sweep_read = sweep_active & ~sweep_first;

    // Sweep operation through fetch, add and write
    always_ff @(posedge clk)
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            fetch_read <= 1'b0;
            add_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            fetch_valid <= sweep_active;
            fetch_read <= sweep_read;
            add_valid <= fetch_valid;
            write_valid <= add_valid;
        end

    always_ff @(posedge clk) begin
        fetch_bank <= sweep_bank;
        fetch_index <= sweep_index;
        add_bank <= fetch_bank;
        add_index <= fetch_index;
        write_bank <= add_bank;
        write_index <= add_index;
    end

    // Old word, zero in a first frame
    always_ff @(posedge clk)
        old_value <= fetch_read ? bank_rdata[fetch_bank] : '0;

    // Sum
    assign swept_wide = {{(32 - SHORT_W){swept[SHORT_W-1]}}, swept};

    always_ff @(posedge clk)
        sum <= old_value + swept_wide;

    // Counters written since the swap
    // The first frame after a swap writes counters 0, 1, 2 and on in turn, counter 0 in the swap's own cycle. A
    // marker before the frame ends hands the bank to the readout with the counters it did not reach still holding
    // an older integration's sums, and each of them reads as a count of 0, since no sweep took a sample for it.
    always_ff @(posedge clk)
        if (!rst_n) begin
            last_bank <= 1'b0;
            written <= 9'd0;
            readout_limit <= 9'd0;
        end else begin
            last_bank <= sweep_bank;
            if (sweep_bank != last_bank)
                readout_limit <= written;
            if (sweep_active && sweep_first)
                written <= {1'b0, sweep_index} + 9'd1;
        end

    // Readout registers at the pins
    always_ff @(posedge clk)
        if (!rst_n) begin
            readout_en <= 1'b0;
            readout_returned <= 1'b0;
        end else begin
            readout_en <= rd_en;
            readout_returned <= readout_en;
        end

    always_ff @(posedge clk) begin
        readout_addr <= rd_addr;
        readout_bank <= ~sweep_bank;
        readout_written <= {1'b0, readout_addr} < readout_limit;
    end

    always_ff @(posedge clk)
        if (readout_returned)
            rd_data <= readout_written ? bank_rdata[readout_bank] : '0;

    // Bank ports
    // The sweep never reads and writes one bank in the same cycle. A readout that meets a write of
    // the old bank just after a swap loses to it and returns an unspecified word.
    for (genvar b = 0; b < 2; b++) begin : g_bank
        localparam logic BANK = 1'(b);

        logic write_here;
        logic sweep_here;
        logic readout_here;

        assign write_here = write_valid & (write_bank == BANK);
        assign sweep_here = sweep_read & (sweep_bank == BANK);
        assign readout_here = readout_en & (sweep_bank != BANK);

        assign bank_ce[b] = write_here | sweep_here | readout_here;
        assign bank_we[b] = write_here;

        always_comb begin
            bank_addr[b] = readout_addr;
            if (sweep_bank == BANK)
                bank_addr[b] = sweep_index;
            if (write_here)
                bank_addr[b] = write_index;
        end
    end

    assign bank_wdata = sum;

endmodule
