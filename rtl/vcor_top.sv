// Valaam-COR top level: sample ingress and broadcast, four partitions, power counters, readout,
// configuration link and the snapshot stations. The sample word is registered once at the west pins
// (S1) and copied next to each destination (S2), and the baseline map is the wiring in front of the
// partitions' copies. Reset travels in the sample word, so the partitions, the power counters and the
// readout leave reset on the same sample.
module vcor_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] smp_data,
    input  logic         smp_frame,
    input  logic [255:0] snp_in_data,
    input  logic         snp_in_valid,
    output logic [255:0] snp_out_data,
    output logic         snp_out_valid,
    input  logic [31:0]  cfg_data,
    input  logic         cfg_valid,
    output logic         cfg_ready,
    output logic [63:0]  res_data,
    output logic         res_valid,
    input  logic         res_ready,
    input  logic         scan_en,
    input  logic         test_mode,
    // The top's own chains, scan_in[3:0], are stitched in the layout flow.
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    localparam int PARTITIONS = 4;
    localparam int SLOTS = 24;

    // Receiver in slot s of partition p, R_p(s) of the baseline map
    // Each step moves slot group g to g + 1 mod 4 and rotates the index by one when leaving group 0.
    function automatic int slot_receiver(input int partition, input int slot);
        int receiver;
        receiver = slot;
        for (int step = 0; step < partition; step++) begin
            if (receiver < 8)
                receiver = 8 + (receiver + 1) % 8;
            else
                receiver = (receiver + 8) % 32;
        end
        slot_receiver = receiver;
    endfunction

    logic         rst_s1_n;
    logic         frame_s1;
    logic [127:0] data_s1;

    logic [PARTITIONS-1:0][95:0]  slot_data;
    logic [PARTITIONS-1:0]        part_rst_n;
    logic [PARTITIONS-1:0]        part_frame;
    logic [PARTITIONS-1:0][95:0]  part_data;

    logic         power_rst_n;
    logic         power_frame;
    logic [127:0] power_data;
    logic         mark_s3;
    logic         rst_s3_n;
    logic         pw_valid;
    logic [4:0]   pw_receiver;
    logic [31:0]  pw_magnitude;
    logic [31:0]  pw_sign;

    logic [3:0]   rd_en;
    logic [31:0]  rd_addr;
    logic [127:0] rd_data;

    logic [15:0]  recip_mant;
    logic [5:0]   recip_shift;
    logic [2:0]   clear_sticky;
    logic         packet_error;
    logic         tbl_req;
    logic         tbl_grid;
    logic [9:0]   tbl_addr;
    logic [31:0]  tbl_data;
    logic         tbl_ack;
    logic         tbl_partial;
    logic         link_clear;

    logic [255:0] snp_data_station1;
    logic         snp_valid_station1;
    logic [255:0] snp_data_station2;
    logic         snp_valid_station2;

    // S1 at the west pins
    vcor_ingress u_ingress (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_frame (smp_frame),
        .smp_data  (smp_data),
        .s1_rst_n  (rst_s1_n),
        .s1_frame  (frame_s1),
        .s1_data   (data_s1)
    );

    // Baseline map
    // Partitions take slot groups 0 to 2 only, since no pair uses slot group 3.
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_map
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            localparam int RECEIVER = slot_receiver(p, s);
            assign slot_data[p][4*s +: 4] = data_s1[4*RECEIVER +: 4];
        end
    end

    // S2 copies
    vcor_bcast #(
        .WIDTH (96)
    ) u_s2_part0 (
        .clk       (clk),
        .in_rst_n  (rst_s1_n),
        .in_frame  (frame_s1),
        .in_data   (slot_data[0]),
        .out_rst_n (part_rst_n[0]),
        .out_frame (part_frame[0]),
        .out_data  (part_data[0])
    );

    vcor_bcast #(
        .WIDTH (96)
    ) u_s2_part1 (
        .clk       (clk),
        .in_rst_n  (rst_s1_n),
        .in_frame  (frame_s1),
        .in_data   (slot_data[1]),
        .out_rst_n (part_rst_n[1]),
        .out_frame (part_frame[1]),
        .out_data  (part_data[1])
    );

    vcor_bcast #(
        .WIDTH (96)
    ) u_s2_part2 (
        .clk       (clk),
        .in_rst_n  (rst_s1_n),
        .in_frame  (frame_s1),
        .in_data   (slot_data[2]),
        .out_rst_n (part_rst_n[2]),
        .out_frame (part_frame[2]),
        .out_data  (part_data[2])
    );

    vcor_bcast #(
        .WIDTH (96)
    ) u_s2_part3 (
        .clk       (clk),
        .in_rst_n  (rst_s1_n),
        .in_frame  (frame_s1),
        .in_data   (slot_data[3]),
        .out_rst_n (part_rst_n[3]),
        .out_frame (part_frame[3]),
        .out_data  (part_data[3])
    );

    vcor_bcast u_s2_power (
        .clk       (clk),
        .in_rst_n  (rst_s1_n),
        .in_frame  (frame_s1),
        .in_data   (data_s1),
        .out_rst_n (power_rst_n),
        .out_frame (power_frame),
        .out_data  (power_data)
    );

    // Partitions
    vcor_part u_part0 (
        .clk       (clk),
        .rst_n     (part_rst_n[0]),
        .smp_data  (part_data[0]),
        .smp_frame (part_frame[0]),
        .rd_en     (rd_en[0]),
        .rd_addr   (rd_addr[7:0]),
        .rd_data   (rd_data[31:0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    vcor_part u_part1 (
        .clk       (clk),
        .rst_n     (part_rst_n[1]),
        .smp_data  (part_data[1]),
        .smp_frame (part_frame[1]),
        .rd_en     (rd_en[1]),
        .rd_addr   (rd_addr[15:8]),
        .rd_data   (rd_data[63:32]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    vcor_part u_part2 (
        .clk       (clk),
        .rst_n     (part_rst_n[2]),
        .smp_data  (part_data[2]),
        .smp_frame (part_frame[2]),
        .rd_en     (rd_en[2]),
        .rd_addr   (rd_addr[23:16]),
        .rd_data   (rd_data[95:64]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    vcor_part u_part3 (
        .clk       (clk),
        .rst_n     (part_rst_n[3]),
        .smp_data  (part_data[3]),
        .smp_frame (part_frame[3]),
        .rd_en     (rd_en[3]),
        .rd_addr   (rd_addr[31:24]),
        .rd_data   (rd_data[127:96]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16])
    );

    // Top chains
    assign scan_out[3:0] = 4'd0;

    // Power counters
    vcor_power u_power (
        .clk          (clk),
        .s2_rst_n     (power_rst_n),
        .s2_frame     (power_frame),
        .s2_data      (power_data),
        .mark_s3      (mark_s3),
        .rst_s3_n     (rst_s3_n),
        .pw_valid     (pw_valid),
        .pw_receiver  (pw_receiver),
        .pw_magnitude (pw_magnitude),
        .pw_sign      (pw_sign)
    );

    // Configuration link
    vcor_cfg u_cfg (
        .clk          (clk),
        .rst_n        (rst_s1_n),
        .test_mode    (test_mode),
        .cfg_data     (cfg_data),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .recip_mant   (recip_mant),
        .recip_shift  (recip_shift),
        .clear_sticky (clear_sticky),
        .packet_error (packet_error),
        .tbl_req      (tbl_req),
        .tbl_grid     (tbl_grid),
        .tbl_addr     (tbl_addr),
        .tbl_data     (tbl_data),
        .tbl_ack      (tbl_ack),
        .tbl_partial  (tbl_partial),
        .link_clear   (link_clear)
    );

    // Readout and result stream
    vcor_readout u_readout (
        .clk          (clk),
        .rst_n        (rst_s3_n),
        .rst_stream_n (rst_s1_n),
        .test_mode    (test_mode),
        .mark         (mark_s3),
        .pw_valid     (pw_valid),
        .pw_receiver  (pw_receiver),
        .pw_magnitude (pw_magnitude),
        .pw_sign      (pw_sign),
        .recip_mant   (recip_mant),
        .recip_shift  (recip_shift),
        .clear_sticky (clear_sticky),
        .packet_error (packet_error),
        .tbl_req      (tbl_req),
        .tbl_grid     (tbl_grid),
        .tbl_addr     (tbl_addr),
        .tbl_data     (tbl_data),
        .tbl_ack      (tbl_ack),
        .tbl_partial  (tbl_partial),
        .tbl_clear    (link_clear),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .res_data     (res_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready)
    );

    // Snapshot stations, south to north
    vcor_snapshot u_snp_station1 (
        .clk       (clk),
        .rst_n     (rst_s1_n),
        .in_data   (snp_in_data),
        .in_valid  (snp_in_valid),
        .out_data  (snp_data_station1),
        .out_valid (snp_valid_station1)
    );

    vcor_snapshot u_snp_station2 (
        .clk       (clk),
        .rst_n     (rst_s1_n),
        .in_data   (snp_data_station1),
        .in_valid  (snp_valid_station1),
        .out_data  (snp_data_station2),
        .out_valid (snp_valid_station2)
    );

    vcor_snapshot u_snp_station3 (
        .clk       (clk),
        .rst_n     (rst_s1_n),
        .in_data   (snp_data_station2),
        .in_valid  (snp_valid_station2),
        .out_data  (snp_out_data),
        .out_valid (snp_out_valid)
    );

endmodule
