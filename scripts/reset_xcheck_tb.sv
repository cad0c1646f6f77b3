// ============================================================================
// reset_xcheck_tb.sv: unknown control outputs around each reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ------------------------------------------------------------------ ports
    logic         clk         = 1'b0;
    logic         apb_clk     = 1'b0;
    logic         rst_n       = 1'b1;
    logic         apb_rst_n   = 1'b1;
    logic         frag_valid  = 1'b0;
    logic [271:0] frag_data   = '0;
    logic [31:0]  frag_addr   = '0;
    logic         frag_last   = 1'b0;
    logic         wb_ready    = 1'b0;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [11:0]  apb_paddr   = '0;
    logic [31:0]  apb_pwdata  = '0;
    logic [3:0]   apb_pstrb   = 4'hf;
    logic [2:0]   apb_pprot   = '0;
    logic         scan_en     = 1'b0;
    logic [15:0]  scan_in     = '0;

    wire          frag_ready;
    wire          wb_valid;
    wire  [255:0] wb_data;
    wire  [31:0]  wb_addr;
    wire  [7:0]   wb_size;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [15:0]  scan_out;

    piautos_cce dut (.*);

    // ------------------------------------------------------------------ clocks
    // The APB clock starts off the core grid, so that the two never share an edge.
    always #0.5 clk = ~clk;

    initial begin
        #0.37;
        forever #2.5 apb_clk = ~apb_clk;
    end

    // ------------------------------------------------------------------ judges
    int  errors      = 0;
    bit  judge_core  = 1'b0;
    bit  judge_apb   = 1'b0;
    bit  traffic_on  = 1'b0;
    string test_name = "core";

    // The handshake outputs are gated by the asynchronously asserted reset,
    // so they must be low from the moment a reset input falls. The other
    // outputs reset synchronously through the edge-aligned reset, which takes
    // two edges, so they are judged from the third edge of the reset on.
    int core_edges = 0;
    int apb_edges  = 0;

    always @(negedge rst_n) core_edges = 0;
    always @(negedge apb_rst_n) apb_edges = 0;
    always @(posedge clk) if (!rst_n) core_edges++;
    always @(posedge apb_clk) if (!apb_rst_n) apb_edges++;

    always @(negedge clk) begin
        if (judge_core && $isunknown({frag_ready, wb_valid})) begin
            errors++;
            $error("XCHECK core handshake unknown at %0t: frag_ready %b wb_valid %b",
                   $time, frag_ready, wb_valid);
        end
        if (judge_core && !rst_n && (frag_ready !== 1'b0 || wb_valid !== 1'b0)) begin
            errors++;
            $error("XCHECK handshake open in core reset at %0t: frag_ready %b wb_valid %b",
                   $time, frag_ready, wb_valid);
        end
        if (judge_core && (rst_n || core_edges >= 3) && $isunknown(scan_out)) begin
            errors++;
            $error("XCHECK scan_out unknown at %0t: %h", $time, scan_out);
        end
    end

    always @(negedge apb_clk) begin
        if (judge_apb && $isunknown(apb_pready)) begin
            errors++;
            $error("XCHECK apb_pready unknown at %0t", $time);
        end
        if (judge_apb && !apb_rst_n && apb_pready !== 1'b0) begin
            errors++;
            $error("XCHECK apb_pready %b in APB reset at %0t", apb_pready, $time);
        end
        if (judge_apb && (apb_rst_n || apb_edges >= 3) && $isunknown(apb_pslverr)) begin
            errors++;
            $error("XCHECK apb_pslverr unknown at %0t", $time);
        end
    end

    // ------------------------------------------------------------------ traffic
    int beat = 0;

    always @(posedge clk) begin
        if (frag_valid && frag_ready === 1'b1)
            beat <= (beat == 63) ? 0 : beat + 1;
        frag_valid <= traffic_on;
        wb_ready   <= traffic_on && $urandom_range(3) != 0;
        if (!(frag_valid && frag_ready !== 1'b1)) begin
            for (int word = 0; word < 9; word++)
                frag_data[32 * word +: 32] <= $urandom;
            frag_addr <= {$urandom, 5'b0};
        end
        frag_last <= ((frag_valid && frag_ready === 1'b1) ? beat + 1 : beat) == 63;
    end

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(posedge apb_clk);
        apb_psel    <= 1'b1;
        apb_pwrite  <= write;
        apb_paddr   <= address;
        apb_pwdata  <= data;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        for (int cycle = 0; cycle < 64; cycle++) begin
            @(posedge apb_clk);
            if (apb_pready === 1'b1 || !apb_rst_n)
                break;
        end
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // Configuration writes and status reads, repeated while traffic runs
    initial begin
        wait (traffic_on);
        forever begin
            if (traffic_on && apb_rst_n) begin
                apb_transfer(1'b1, 12'h008, 32'h0000_0405);
                apb_transfer(1'b1, 12'h000, 32'h0000_0001);
                apb_transfer(1'b0, 12'h004, 32'h0);
                apb_transfer(1'b1, 12'h004, 32'h0000_0004);
                apb_transfer(1'b0, 12'h000, 32'h0);
            end else begin
                @(posedge apb_clk);
            end
        end
    end

    // ------------------------------------------------------------------ resets
    task automatic core_reset(input int cycles);
        @(posedge clk);
        #0.3 rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #0.3 rst_n = 1'b1;
    endtask

    task automatic apb_reset(input int cycles);
        @(posedge apb_clk);
        #0.9 apb_rst_n = 1'b0;
        repeat (cycles) @(posedge apb_clk);
        #0.9 apb_rst_n = 1'b1;
    endtask

    // Both resets from power-up, so that every later judgement starts known
    task automatic power_up();
        #0.1;
        rst_n     = 1'b0;
        apb_rst_n = 1'b0;
        #0.1;
        judge_core = 1'b1;
        judge_apb  = 1'b1;
        repeat (4) @(posedge apb_clk);
        #0.9 apb_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #0.3 rst_n = 1'b1;
    endtask

    // The design's own assertions judge function, and the tables and any
    // domain left out of reset hold unknown values here, so they are off.
    // This bench judges only the outputs above.
    initial begin
        $assertoff(0, dut);
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            // One domain reset in the middle of traffic
            "core", "apb": begin
                power_up();
                traffic_on = 1'b1;
                repeat (300) @(posedge clk);
                if (test_name == "core")
                    core_reset(12);
                else
                    apb_reset(4);
                repeat (400) @(posedge clk);
            end

            // One reset alone from power-up, the other domain left unknown
            "core_power_up": begin
                #0.1 rst_n = 1'b0;
                #0.1 judge_core = 1'b1;
                repeat (20) @(posedge clk);
                judge_core = 1'b0;
            end
            "apb_power_up": begin
                #0.1 apb_rst_n = 1'b0;
                #0.1 judge_apb = 1'b1;
                repeat (8) @(posedge apb_clk);
                judge_apb = 1'b0;
            end
            default: begin
                errors++;
                $error("XCHECK unknown test %s", test_name);
            end
        endcase

        if (errors == 0)
            $display("XCHECK PASS %s", test_name);
        else
            $display("XCHECK FAIL %s %0d", test_name, errors);
        $finish;
    end

endmodule
