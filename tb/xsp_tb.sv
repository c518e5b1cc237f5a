// Francolin-XSP top-level testbench

`timescale 1ns/1ps

`define XSP_BENCH_CASES
`define XSP_BENCH_DUT xsp_top
`define XSP_BENCH_ID 32'h5853_5001
`define XSP_BENCH_SLICES 4
`define XSP_BENCH_SPACING 2

module xsp_tb;

`include "xsp_bench.svh"

endmodule
