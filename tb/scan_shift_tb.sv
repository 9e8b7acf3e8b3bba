`timescale 1ns / 10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam int MARGIN = 64;
    localparam int REPORTED = 4;
    localparam real PERIOD = 50.0;

    logic dsp_clk = 1'b0;
    logic apb_clk = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic dsp_rst_n = 1'b1;
    logic apb_rst_n = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    wire cx_valid;
    wire [3:0] cx_tag;
    wire [15:0] cx_i;
    wire [15:0] cx_q;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    ddc_pool dut (
        .dsp_clk(dsp_clk),
        .dsp_rst_n(dsp_rst_n),
        .rx_valid(1'b0),
        .rx_frame(1'b0),
        .rx_i(16'd0),
        .rx_q(16'd0),
        .cx_valid(cx_valid),
        .cx_tag(cx_tag),
        .cx_i(cx_i),
        .cx_q(cx_q),
        .apb_clk(apb_clk),
        .apb_rst_n(apb_rst_n),
        .apb_paddr(12'd0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // both shift clocks at 20 MHz, in phase, starting low
    always #(PERIOD / 2) begin
        dsp_clk = ~dsp_clk;
        apb_clk = ~apb_clk;
    end

    int delay [CHAINS];
    bit inverted [CHAINS];
    bit traced [CHAINS];
    bit pattern [CHAINS][MAX_CYCLES];
    int compared [CHAINS];
    int mismatches [CHAINS];

    // Each chain gets its own sequence: in every 256 bits a run of 24 zeros, a
    // run of 24 ones, 16 bits alternating, 16 bits in pairs, and the rest from
    // a 32-bit LFSR. The runs are offset by chain, so two crossed chains differ.
    task automatic make_patterns(input int cycles);
        logic [31:0] lfsr;
        int place;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 32'hace1_2468 ^ (32'h9e37_79b9 * (chain + 1));
            for (int bit_index = 0; bit_index < cycles; bit_index++) begin
                place = (bit_index + 37 * chain) % 256;
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                if (place < 24) begin
                    pattern[chain][bit_index] = 1'b0;
                end else if (place < 48) begin
                    pattern[chain][bit_index] = 1'b1;
                end else if (place < 64) begin
                    pattern[chain][bit_index] = place[0];
                end else if (place < 80) begin
                    pattern[chain][bit_index] = place[1];
                end else begin
                    pattern[chain][bit_index] = lfsr[31];
                end
            end
        end
    endtask

    task automatic read_chains(input string path);
        int file;
        int chain;
        int cycles;
        int flipped;
        string line;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("scan_shift_tb: FAIL cannot open %s", path);
            $finish;
        end
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %*s %*d %*d %d %d", chain, cycles, flipped) != 3 || chain < 0 || chain >= CHAINS) begin
                $display("scan_shift_tb: FAIL bad line in %s: %s", path, line);
                $finish;
            end
            delay[chain] = cycles;
            inverted[chain] = flipped[0];
            traced[chain] = 1'b1;
        end
        $fclose(file);
    endtask

    initial begin
        string chains_path;
        int longest;
        int cycles;

        if (!$value$plusargs("chains=%s", chains_path)) begin
            $display("scan_shift_tb: FAIL no +chains=FILE given");
            $finish;
        end
        read_chains(chains_path);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!traced[chain]) begin
                $display("scan_shift_tb: FAIL chain %0d is missing from %s", chain, chains_path);
                $finish;
            end
            if (delay[chain] > longest) begin
                longest = delay[chain];
            end
        end

        // every chain compares at least its own length plus the margin
        cycles = 2 * longest + 2 * MARGIN;
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift_tb: FAIL %0d cycles needed, %0d allowed", cycles, MAX_CYCLES);
            $finish;
        end
        make_patterns(cycles);

        // shift: drive a quarter period after each rising edge, sample a quarter
        // period before the next one
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge dsp_clk);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                if (cycle < delay[chain]) begin
                    continue;
                end
                expected = pattern[chain][cycle - delay[chain]] ^ inverted[chain];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= REPORTED) begin
                        $display("scan_shift_tb: mismatch chain %0d cycle %0d bit %0d expected %b seen %b",
                                 chain, cycle, cycle - delay[chain], expected, scan_out[chain]);
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (compared[chain] < delay[chain] + MARGIN) begin
                $display("scan_shift_tb: FAIL chain %0d compared only %0d bits", chain, compared[chain]);
            end
            $display("scan_shift_tb: chain %0d delay %0d compared %0d mismatches %0d",
                     chain, delay[chain], compared[chain], mismatches[chain]);
        end
        $display("scan_shift_tb: %0d cycles shifted, done", cycles);
        $finish;
    end

endmodule
