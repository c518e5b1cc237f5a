// Francolin-XSP two-slice testbench

`timescale 1ns/1ps

`define XSP_BENCH_CASES
`define XSP_BENCH_DUT xsp_duo
`define XSP_BENCH_ID 32'h5853_5002
`define XSP_BENCH_SLICES 2
`define XSP_BENCH_SPACING 4
`define XSP_BENCH_TWO_SLICES

module xsp_duo_tb;

`include "xsp_bench.svh"

endmodule
