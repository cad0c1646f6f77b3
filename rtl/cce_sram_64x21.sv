// ============================================================================
// cce_sram_64x21.sv: 64x21 single-port SRAM wrapper
// ============================================================================

module cce_sram_64x21 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [5:0]  addr,
    input  logic [20:0] wd,
    output logic [20:0] rd
);

    fakeram7_64x21 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (rd)
    );

endmodule
