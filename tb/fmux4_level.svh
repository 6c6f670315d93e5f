// -----------------------------------------------------------------------------
// fmux4_level.svh         Testbench settings of the fmux4 level
// -----------------------------------------------------------------------------

`define FMUX_TOP          fmux4
`define FMUX_CHANNELS     4
`define FMUX_SCAN_CHAINS  37
`define FMUX_CASES        "tests/cases/fmux4"
