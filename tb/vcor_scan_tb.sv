`timescale 1ns/1ps
// Scan shift check of a Valaam-COR netlist for Icarus Verilog.
//
// vcor_scan_harness, which scripts/scan_shift.py writes for one level, holds the netlist with its functional inputs
// at 0 and brings out the QN of every chain flop in chain order. The bench enters test mode, takes two capture edges,
// then holds scan_en and test_mode at 1 and shifts a random pattern into every chain at 100 MHz, and ends with two
// more capture edges. Each flop of an ASAP7 chain is an SDFH, which has only QN, so the data inverts at every stage:
// after shift edge t, flop j of a chain (from 1 at scan_in) holds the bit that entered at edge t - j + 1, inverted
// when j is odd, and scan_out is the last flop's QN. Once a chain is full, every scan_out bit must match. The shift
// runs 64 edges past the longest chain, and after each of the last 65 edges, from the one that fills the longest
// chain, every flop must hold its bit. The pattern comes in equal pairs (edges 2m - 1 and 2m shift in one random bit),
// so that after one of any two consecutive edges two neighbouring flops hold equal bits and their QN must differ: an
// exchange of two neighbours in the chain file always fails. Nothing may be X or Z.
// Plusargs: +chains=FILE, one line "port length offset" for each chain (offset into the harness's flop vector);
// +capture_setup_ns=N, the time from the fall of scan_en to the first of the last capture edges (20 unless given,
// at least 4).
module vcor_scan_tb;

    // Width of the harness's flop vector, set when compiling
    parameter int FLOPS = 1;

    localparam int PORTS = 20;
    localparam int EXTRA_CYCLES = 64;
    localparam int SHOWN_ERRORS = 20;
    localparam int CAPTURE_EDGES = 2;

    // Functional period and the multicycle that the functional SDC gives scan_en and test_mode
    localparam realtime FUNCTIONAL_PERIOD = 1.0;
    localparam int CONTROL_CYCLES = 10;
    localparam realtime CONTROL_SETTLE = CONTROL_CYCLES * FUNCTIONAL_PERIOD;

    logic             clk;
    logic             scan_en;
    logic             test_mode;
    logic [PORTS-1:0] scan_in;
    logic [PORTS-1:0] scan_out;
    logic [FLOPS-1:0] flop_qn;

    vcor_scan_harness harness (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .flop_qn   (flop_qn)
    );

    // 100 MHz clock, stopped low while a test control changes
    initial
        clk = 1'b0;

    // One 10 ns cycle: the rising edge 4 ns after the call, the falling edge 5 ns later, and the return 1 ns after
    // that, so that the checks and the next inputs come after every cell has settled
    task automatic pulse();
        #4;
        clk = 1'b1;
        #5;
        clk = 1'b0;
        #1;
    endtask

    // Test controls against the edges
    // The functional SDC times a change of scan_en or test_mode only at the 10th functional cycle after it (setup
    // multicycle 10, hold 9), so every rising edge in test mode must find both controls unchanged for the last 10 ns.
    // A capture edge is a rising edge with test_mode high and scan_en low. The first shift edge after scan_en rises is
    // held to the same rule, because the shift constraints fix scan_en at 1 and do not time its rise either. A change
    // just after an edge is allowed, since the hold check stays at the launching edge.
    realtime control_changed = 0.0;
    int      capture_edges = 0;
    int      shift_edges = 0;

    always @(scan_en or test_mode)
        control_changed = $realtime;

    always @(posedge clk) begin
        if ((^{scan_en, test_mode}) === 1'bx)
            error($sformatf("%0.1f ns: scan_en %b, test_mode %b at a clock edge", $realtime, scan_en, test_mode));
        else if (test_mode && $realtime - control_changed < CONTROL_SETTLE)
            error($sformatf("%0.1f ns: %s edge %0.1f ns after a change of scan_en or test_mode, at least %0.1f ns needed",
                            $realtime, scan_en ? "shift" : "capture", $realtime - control_changed, CONTROL_SETTLE));
        if (test_mode === 1'b1 && scan_en === 1'b0)
            capture_edges++;
        if (test_mode === 1'b1 && scan_en === 1'b1)
            shift_edges++;
    end

    // The controls change with the clock low and it stays low, so that the next edge comes `setup` later
    task automatic set_controls(logic scan_enable, logic test, realtime setup);
        scan_en = scan_enable;
        test_mode = test;
        if (setup > 4.0)
            #(setup - 4.0);
    endtask

    int    chains;
    int    chain_port[PORTS];
    int    chain_length[PORTS];
    int    chain_offset[PORTS];
    bit    port_used[PORTS];
    int    cycles;
    int    errors;
    int    checked_bits;
    string chain_file;
    real   capture_setup_ns;

    // Bit entering each port at each edge, from edge 1, at port * (cycles + 1) + edge
    bit    pattern[];

    function automatic void error(string message);
        errors++;
        if (errors <= SHOWN_ERRORS)
            $display("ERROR %s", message);
    endfunction

    function automatic void read_chains();
        int handle;
        int found;
        int port;
        int length;
        int offset;
        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "SCAN FAIL: no +chains=FILE");
        handle = $fopen(chain_file, "r");
        if (handle == 0)
            $fatal(1, "SCAN FAIL: cannot open %s", chain_file);
        chains = 0;
        forever begin
            found = $fscanf(handle, "%d %d %d\n", port, length, offset);
            if (found == -1)
                break;
            if (found != 3 || port < 0 || port >= PORTS || port_used[port] || length < 2 || offset < 0 ||
                offset + length > FLOPS || chains == PORTS)
                $fatal(1, "SCAN FAIL: %s line %0d cannot be read", chain_file, chains + 1);
            chain_port[chains] = port;
            chain_length[chains] = length;
            chain_offset[chains] = offset;
            port_used[port] = 1'b1;
            chains++;
        end
        $fclose(handle);
        if (chains == 0)
            $fatal(1, "SCAN FAIL: %s lists no chain", chain_file);
    endfunction

    // Expected QN of flop j (from 1) of a chain after edge t
    function automatic logic expected_qn(int port, int j, int t);
        return pattern[port * (cycles + 1) + t - j + 1] ^ (j % 2 == 1);
    endfunction

    initial begin
        int longest;
        errors = 0;
        checked_bits = 0;
        read_chains();
        longest = 0;
        for (int c = 0; c < chains; c++)
            if (chain_length[c] > longest)
                longest = chain_length[c];
        cycles = longest + EXTRA_CYCLES;

        // One random bit for each pair of edges 2m - 1 and 2m
        pattern = new[PORTS * (cycles + 1)];
        for (int p = 0; p < PORTS; p++)
            for (int t = 1; t <= cycles; t++)
                if (t % 2 == 1)
                    pattern[p * (cycles + 1) + t] = $urandom_range(0, 1);
                else
                    pattern[p * (cycles + 1) + t] = pattern[p * (cycles + 1) + t - 1];

        if (!$value$plusargs("capture_setup_ns=%f", capture_setup_ns))
            capture_setup_ns = 2.0 * CONTROL_SETTLE;

        // Test mode and capture edges, then shift conditions; unused scan inputs stay at 0
        scan_in = '0;
        set_controls(1'b0, 1'b1, 2.0 * CONTROL_SETTLE);
        repeat (CAPTURE_EDGES)
            pulse();
        set_controls(1'b1, 1'b1, 2.0 * CONTROL_SETTLE);

        for (int t = 1; t <= cycles; t++) begin
            for (int p = 0; p < PORTS; p++)
                scan_in[p] = port_used[p] ? pattern[p * (cycles + 1) + t] : 1'b0;
            pulse();

            // Port check once the chain is full
            for (int c = 0; c < chains; c++) begin
                if (t < chain_length[c])
                    continue;
                if (scan_out[chain_port[c]] !== expected_qn(chain_port[c], chain_length[c], t))
                    error($sformatf("edge %0d: scan_out[%0d] is %b, expected %b (chain of %0d flops)", t,
                                    chain_port[c], scan_out[chain_port[c]],
                                    expected_qn(chain_port[c], chain_length[c], t), chain_length[c]));
                checked_bits++;
            end

            // Every flop holds its bit once every chain is full
            if (t >= longest)
                for (int c = 0; c < chains; c++)
                    for (int j = 1; j <= chain_length[c]; j++) begin
                        if (flop_qn[chain_offset[c] + j - 1] !== expected_qn(chain_port[c], j, t))
                            error($sformatf("chain at port %0d, flop %0d of %0d, edge %0d: QN is %b, expected %b",
                                            chain_port[c], j, chain_length[c], t, flop_qn[chain_offset[c] + j - 1],
                                            expected_qn(chain_port[c], j, t)));
                        checked_bits++;
                    end
        end

        // Capture edges after the shift, then test mode left
        set_controls(1'b0, 1'b1, capture_setup_ns);
        repeat (CAPTURE_EDGES)
            pulse();
        set_controls(1'b0, 1'b0, 2.0 * CONTROL_SETTLE);
        if (capture_edges != 2 * CAPTURE_EDGES || shift_edges != cycles)
            error($sformatf("%0d capture and %0d shift edges, expected %0d and %0d", capture_edges, shift_edges,
                            2 * CAPTURE_EDGES, cycles));

        if (errors == 0)
            $display("SCAN PASS: %0d chains, %0d flops, %0d cycles, %0d bits checked, %0d capture edges", chains,
                     FLOPS, cycles, checked_bits, capture_edges);
        else
            $display("SCAN FAIL: %0d errors in %0d bits checked", errors, checked_bits);
        $finish;
    end

endmodule
