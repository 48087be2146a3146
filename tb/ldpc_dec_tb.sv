// ----------------------------------------------------------------------------
// ldpc_dec_tb.sv : self-checking testbench of the LDPC decoder partition
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ldpc_dec_tb;

  localparam int    CASE_LINES   = 16384;
  localparam int    MAX_CODEWORD = 64;
  localparam int    RX_CAPACITY  = 16;
  localparam int    CREDIT       = 8;
  localparam int    LANES        = 8;
  localparam string CASE_DIR     = "tests/cases/";

  // Transfers are taken again from the fourth cycle after the last cycle of
  // ctl_soft_rst, so three cycles refuse them
  localparam int          SOFT_RECOVERY = 3;

  // Iteration cycles at W = 10 by rate, from the pipeline section's table
  localparam int ITERATION_TABLE [4] = '{778, 728, 934, 939};
  localparam logic [63:0] PROBE_TAKEN   = 64'h9c64_0af6_7f81_33cd;
  localparam logic [63:0] PROBE_IGNORED = 64'hc5a1_e7fb_d8b2_f990;

  // Base matrices of the four rates (shifts at Z = 80, -1 for an empty
  // block), as the specification prints them. Rows beyond a rate's last
  // are empty.
  localparam int BASE_MATRIX [4][12][24] = '{
    '{
      '{ 76,  -1,  -1,  17,  23,  -1,  -1,  -1,   7,  -1,  -1,  -1,   7,   0,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,   0,   8,  -1,  50,  -1,  -1,  -1,  -1,   2,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  29,  -1,   1,  -1,  -1,  20,  -1,  31,  -1,  45,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ 50,  10,  -1,  -1,  38,  -1,  -1,  37,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ 57,  -1,  -1,  12,  -1,  76,  -1,  62,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  15,  -1,  -1,  70,  66,  -1,  -1,  -1,  32,   0,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1,  -1},
      '{ 68,  -1,   0,  -1,  -1,  31,  -1,  -1,  -1,  45,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1},
      '{ -1,  37,  49,  -1,  26,  -1,  -1,  -1,  -1,  60,  -1,  14,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1},
      '{ -1,  66,   2,  -1,   2,  -1,  -1,  -1,  -1,  -1,  16,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1},
      '{ -1,  63,  37,   7,  -1,  -1,  25,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1},
      '{ 11,  -1,  -1,  31,  -1,   1,  -1,  -1,  57,  -1,  -1,  11,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0},
      '{  5,  -1,  27,  -1,  75,  -1,  -1,  -1,  -1,  -1,  43,  -1,   7,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0}
    },
    '{
      '{ 79,  47,  -1,  -1,  69,  -1,  56,  -1,  56,  -1,  -1,   0,  -1,  -1,  -1,  49,   7,   0,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,   7,  22,  -1,  39,  49,  -1,  -1,  -1,  37,  -1,  -1,  -1,  11,  43,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1,  -1},
      '{ 28,  26,  -1,  -1,  70,  -1,  68,  -1,  -1,  69,  -1,  43,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  60,  -1,  -1,  75,  -1,  27,  -1,  -1,  31,  -1,  -1,  28,  -1,  27,   0,  -1,  -1,   0,   0,  -1,  -1,  -1},
      '{  1,  75,  -1,  74,  -1,  -1,   7,  -1,  -1,  -1,  55,  34,  -1,  -1,  -1,  33,  -1,  -1,  -1,  -1,   0,   0,  -1,  -1},
      '{ 34,  22,  -1,  25,  -1,  -1,  -1,  58,  -1,  30,  -1,  -1,  53,  -1,  38,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0,  -1},
      '{ 56,  -1,  10,  14,  -1,  -1,  -1,  -1,   1,  -1,  71,  -1,  54,   7,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,   0,   0},
      '{ 24,   4,  -1,  -1,  -1,  12,  -1,  37,  43,  -1,  -1,  -1,  10,  -1,  35,  -1,   7,  -1,  -1,  -1,  -1,  -1,  -1,   0},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1}
    },
    '{
      '{ 67,  52,  27,  45,  -1,  34,  31,  -1,  40,  44,  -1,  45,  -1,  76,   9,  61,  53,  -1,   7,   0,  -1,  -1,  -1,  -1},
      '{ 47,  36,  79,  -1,  79,   0,  -1,  21,  51,  -1,  38,  79,  36,  73,  13,  -1,  -1,  31,  -1,   0,   0,  -1,  -1,  -1},
      '{ 76,  46,   8,  -1,  34,  -1,  67,  69,  -1,  63,  74,  -1,  73,  62,  -1,  20,  -1,   8,   0,  -1,   0,   0,  -1,  -1},
      '{ 58,  11,  67,  20,  36,  -1,  20,  -1,  57,  70,  34,  -1,  21,  11,  -1,  42,  63,  63,  -1,  -1,  -1,   0,   0,  -1},
      '{ 13,   6,  64,   1,   5,  30,  -1,  66,   8,  -1,   0,  46,  -1,  -1,  79,  69,  34,  -1,  -1,  -1,  -1,  -1,   0,   0},
      '{ 56,  69,  53,  67,  -1,  71,  64,  74,  -1,  35,  -1,  26,  11,  -1,  29,  -1,   7,  19,   7,  -1,  -1,  -1,  -1,   0},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1}
    },
    '{
      '{ 36,   2,  15,  46,  22,   7,  29,  35,  10,  55,  27,  56,  30,  15,  19,   5,  33,  12,  37,   3,   7,   0,  -1,  -1},
      '{ 35,  19,  75,  71,  40,  18,  10,  59,  77,  58,  48,  27,  79,  70,  65,  27,  29,  64,  63,  41,   0,   0,   0,  -1},
      '{ 73,  56,  74,  16,  34,  51,  50,   1,  52,  28,  35,  10,  30,  76,   3,   9,  48,  38,   9,  68,  -1,  -1,   0,   0},
      '{ 70,  19,   7,  60,   6,  38,   2,   3,  13,  46,  31,  37,   8,  24,  45,  65,  19,  62,  31,  25,   7,  -1,  -1,   0},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1},
      '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1}
    }
  };

  // Row offsets and block column order of the decoder's ROM, as the
  // specification prints them: row group i of a layer with offset k holds the
  // rows that the base matrix numbers l W + i + k, and its edges run in the
  // listed column order. Rows beyond a rate's last are empty.
  localparam int ROM_OFFSET [4][12] = '{
    '{ 0, 45, 40, 60,  0, 57, 39, 36, 20, 60, 60,  6},
    '{ 0, 54,  0, 24,  0, 45,  0,  0,  0,  0,  0,  0},
    '{ 0, 36, 42, 35,  6,  3,  0,  0,  0,  0,  0,  0},
    '{ 0,  5,  0,  4,  0,  0,  0,  0,  0,  0,  0,  0}
  };

  localparam int ROM_COLUMNS [4][12][24] = '{
    '{
      '{13,  4,  0,  3,  8, 12, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{14,  1,  2,  4,  9, 13, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 1, 15,  3,  6,  8, 10, 14, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 0,  7, 16,  1,  4, 15, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{17,  7,  3,  0,  5, 16, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{18,  3,  6,  7, 11, 12, 17, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{19,  2,  9,  0,  5, 18, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 2, 20,  1,  4,  9, 11, 19, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 1,  2, 21,  4, 10, 20, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 3, 22,  1,  2,  6, 21, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{23,  0,  3,  5,  8, 11, 22, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 0, 12,  4,  2, 10, 23, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1}
    },
    '{
      '{ 1,  4, 17,  0,  6,  8, 11, 15, 16, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 9,  4, 18,  1,  2,  5, 13, 14, 17, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{19,  0,  1,  4,  6,  9, 11, 18, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{20, 15, 10,  2,  5,  7, 13, 16, 19, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 0,  3, 21,  1,  6, 10, 11, 15, 20, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 0, 12, 22,  3,  1,  7,  9, 14, 21, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 0, 12,  8, 23,  2,  3, 10, 13, 22, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 0,  1,  8, 16,  5,  7, 12, 14, 23, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1}
    },
    '{
      '{ 2,  8,  0, 19, 13,  5,  1, 11, 14,  3,  6,  9, 15, 16, 18, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 1, 20,  0,  2, 13,  7, 12, 17, 10,  4,  5,  8, 11, 14, 19, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 1, 17,  6,  0,  4, 15, 10, 21,  2, 13, 12,  9,  7, 18, 20, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 2, 15, 10,  0,  1,  3,  8, 16, 22,  4,  6,  9, 12, 13, 17, 21, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 5, 11, 14, 23,  2,  7,  3,  0,  1, 16,  4,  8, 10, 15, 22, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{ 0, 14, 18,  9, 11,  3,  6, 16,  2,  1,  5,  7, 12, 17, 23, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1}
    },
    '{
      '{ 7,  9, 20, 15, 17,  5,  6, 10, 11,  2, 21,  0, 12,  4, 19,  1,  8, 14, 16, 18,  3, 13, -1, -1},
      '{ 4, 17,  5, 11,  7, 15, 12,  6,  9, 22,  2, 16,  0, 14,  1, 10, 19, 13, 18,  3,  8, 20, 21, -1},
      '{ 3, 17,  1,  2,  4,  6,  7, 14, 18,  8, 16, 23,  9, 12, 13,  0,  5, 11, 19, 10, 15, 22, -1, -1},
      '{ 1,  7, 12, 13, 15, 17, 20,  5,  9, 11,  2, 19,  6,  8,  0,  3,  4, 10, 18, 14, 16, 23, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1},
      '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1}
    }
  };

  // ==========================================================================
  // Clock, plusargs, watchdog
  // ==========================================================================

  // Given at their declaration, so that no start state reaches them, and
  // clk starts low with no edge at time 0
  real         period_ns       = 8.333;
  string       test_name       = "workload";
  int          seed            = 1;
  logic        clk             = 1'b0;
  int          cycle           = 0;
  int          errors          = 0;
  int          checks          = 0;
  int          watchdog_cycles = 400000;

  // xorshift, so that runs repeat whatever the simulator seeds
  int unsigned random_state    = 32'h2545f491;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545f491 ^ unsigned'(seed);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("CHECK FAIL cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_equal(input string what, input longint got, input longint wanted);
    checks++;
    if (got != wanted) fail($sformatf("%s is %0d, expected %0d", what, got, wanted));
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        ctl_soft_rst;
  logic        ctl_start;
  logic [1:0]  ctl_rate;
  logic [3:0]  ctl_zw;
  logic [3:0]  ctl_max_iter;
  logic        ctl_output;
  logic [1:0]  ctl_phase;
  logic        ctl_busy;
  logic        ctl_done;
  logic        ctl_converged;
  logic [3:0]  ctl_iterations;
  logic        llr_wr_en;
  logic [7:0]  llr_wr_addr;
  logic [63:0] llr_wr_data;
  logic        post_rd_en;
  logic [7:0]  post_rd_addr;
  logic        post_rd_valid;
  logic [63:0] post_rd_data;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic        dec_last;
  logic        dec_error;
  logic [1:0]  dec_phase;
  logic        dec_ready;
  logic        bist_en;
  logic        bist_port;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic [3:0]  bist_fail;

  ldpc_dec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ctl_soft_rst   (ctl_soft_rst),
    .ctl_start      (ctl_start),
    .ctl_rate       (ctl_rate),
    .ctl_zw         (ctl_zw),
    .ctl_max_iter   (ctl_max_iter),
    .ctl_output     (ctl_output),
    .ctl_phase      (ctl_phase),
    .ctl_busy       (ctl_busy),
    .ctl_done       (ctl_done),
    .ctl_converged  (ctl_converged),
    .ctl_iterations (ctl_iterations),
    .llr_wr_en      (llr_wr_en),
    .llr_wr_addr    (llr_wr_addr),
    .llr_wr_data    (llr_wr_data),
    .post_rd_en     (post_rd_en),
    .post_rd_addr   (post_rd_addr),
    .post_rd_valid  (post_rd_valid),
    .post_rd_data   (post_rd_data),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_error      (dec_error),
    .dec_phase      (dec_phase),
    .dec_ready      (dec_ready),
    .bist_en        (bist_en),
    .bist_port      (bist_port),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  // Clock edges seen in reset. The first reset has acted once two rising
  // clk edges have passed with rst_n low. Until then the outputs may hold
  // any start state, so no monitor judges them.
  int reset_clocks = 0;
  bit reset_acted  = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_clocks <= reset_clocks + 1;
    else
      reset_clocks <= 0;
    if (rst_n === 1'b0 && reset_clocks >= 1) reset_acted <= 1'b1;
  end

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [63:0] case_memory [CASE_LINES];
  int          codeword_count;
  int          header_line [MAX_CODEWORD];

  function automatic int rows_of(input int rate);
    case (rate)
      0:       return 12;
      1:       return 8;
      2:       return 6;
      default: return 4;
    endcase
  endfunction

  function automatic int info_bytes(input int rate, input int w);
    return (24 - rows_of(rate)) * w;
  endfunction

  function automatic int case_rate(input int n);
    return int'(case_memory[header_line[n]][1:0]);
  endfunction

  function automatic int case_w(input int n);
    return int'(case_memory[header_line[n]][7:4]);
  endfunction

  function automatic int case_max_iter(input int n);
    return int'(case_memory[header_line[n]][11:8]);
  endfunction

  function automatic int case_iterations(input int n);
    return int'(case_memory[header_line[n]][15:12]);
  endfunction

  function automatic bit case_converged(input int n);
    return case_memory[header_line[n]][16];
  endfunction

  function automatic logic [63:0] case_llr(input int n, input int address);
    return case_memory[header_line[n] + 1 + address];
  endfunction

  function automatic logic [7:0] case_byte(input int n, input int index);
    logic [63:0] line;
    line = case_memory[header_line[n] + 1 + 24 * case_w(n) + index / 8];
    return line[8 * (index % 8) +: 8];
  endfunction

  task automatic read_case(input string name);
    int line;
    for (int i = 0; i < CASE_LINES; i++) case_memory[i] = '1;
    $readmemh({CASE_DIR, name, ".llr.hex"}, case_memory);
    codeword_count = int'(case_memory[0]);
    if (codeword_count < 1 || codeword_count > MAX_CODEWORD) begin
      fail($sformatf("case %s: codeword count %0d out of range", name, codeword_count));
      codeword_count = 0;
      return;
    end
    line = 1;
    for (int n = 0; n < codeword_count; n++) begin
      header_line[n] = line;
      if (case_w(n) < 1 || case_w(n) > 10 || case_max_iter(n) < 1 || case_max_iter(n) > 8) begin
        fail($sformatf("case %s: bad header of codeword %0d", name, n));
        codeword_count = n;
        return;
      end
      line += 1 + 24 * case_w(n) + (info_bytes(case_rate(n), case_w(n)) + 7) / 8;
      if (line >= CASE_LINES) begin
        fail($sformatf("case %s: longer than the bench holds", name));
        codeword_count = n;
        return;
      end
    end
    if (case_memory[line] !== '1) fail($sformatf("case %s: lines beyond its last codeword", name));
    $display("INFO case %s: %0d codewords", name, codeword_count);
  endtask

  // ==========================================================================
  // Receiver of decoded bytes, with the dec_ready credit
  // ==========================================================================

  typedef struct packed {
    logic       error;
    logic       last;
    logic [1:0] phase;
    logic [7:0] data;
  } byte_t;

  byte_t received [$];
  int    rx_count;
  int    rx_drain_percent;
  bit    rx_hold;
  bit    rx_hold_pattern;
  bit    decode_open;
  int    stray_bytes;
  int    ready_low_cycles;
  int    rx_count_peak;

  initial begin
    rx_hold_pattern  = 1'b0;
    rx_count         = 0;
    rx_drain_percent = 100;
    rx_hold          = 1'b0;
    decode_open      = 1'b0;
    stray_bytes      = 0;
    ready_low_cycles = 0;
    rx_count_peak    = 0;
    dec_ready        = 1'b0;
  end

  // The buffer takes a byte first and drains afterwards, so a full buffer
  // that receives one more byte has been overrun.
  always @(negedge clk) begin
    if (reset_acted && rst_n === 1'b1 && dec_valid === 1'b1) begin
      received.push_back('{error: dec_error, last: dec_last, phase: dec_phase, data: dec_data});
      rx_count++;
      if (!decode_open) begin
        stray_bytes++;
        fail($sformatf("byte %02x outside a decode", dec_data));
      end
      assert (rx_count <= RX_CAPACITY)
        else fail("dec_valid beyond the dec_ready credit: receiver overrun");
    end
    if (rx_count > 0 && !rx_hold && random_range(1, 100) <= rx_drain_percent) rx_count--;
    if (rx_count > rx_count_peak) rx_count_peak = rx_count;
    if (reset_acted && dec_ready === 1'b0 && rst_n === 1'b1) ready_low_cycles++;
    dec_ready <= (RX_CAPACITY - rx_count) > CREDIT;
  end

  // ==========================================================================
  // Completion, posterior reads and port protocol
  // ==========================================================================

  int          done_count;
  int          done_cycle;
  bit          done_converged;
  int          done_iterations;
  bit          done_previous;
  int          post_issue_cycle [$];
  int          post_latency;
  logic [63:0] post_data [$];
  bit          reset_seen;

  initial begin
    done_count      = 0;
    done_cycle      = 0;
    done_converged  = 1'b0;
    done_iterations = 0;
    done_previous   = 1'b0;
    post_latency    = -1;
    reset_seen      = 1'b0;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || !reset_acted) begin
      done_previous = 1'b0;
      post_issue_cycle.delete();
    end else begin
      if (ctl_done === 1'b1) begin
        done_count++;
        done_cycle      = cycle;
        done_converged  = ctl_converged;
        done_iterations = int'(ctl_iterations);
      end
      assert (!(ctl_done === 1'b1 && done_previous))
        else fail("ctl_done high for two cycles");
      done_previous = ctl_done === 1'b1;

      if (post_rd_valid === 1'b1) begin
        post_data.push_back(post_rd_data);
        if (post_issue_cycle.size() == 0) begin
          fail("post_rd_valid without an accepted read");
        end else begin
          int latency;
          latency = cycle - post_issue_cycle.pop_front();
          if (post_latency < 0) post_latency = latency;
          assert (latency == post_latency)
            else fail($sformatf("post_rd latency %0d, earlier %0d", latency, post_latency));
        end
      end
    end
  end

  // Every output flop is cleared by rst_n, and all but the BIST fail flags
  // by ctl_soft_rst once its boundary register has taken it
  function automatic bit datapath_outputs_at_rest();
    return {dec_valid, dec_data, dec_last, dec_error, dec_phase, ctl_busy, ctl_done,
            ctl_converged, ctl_iterations, post_rd_valid, post_rd_data} === '0;
  endfunction

  bit soft_taken;

  initial soft_taken = 1'b0;

  always @(posedge clk) soft_taken = ctl_soft_rst === 1'b1 && rst_n === 1'b1;

  // rst_n clears at once, not at the next clock edge
  always @(negedge rst_n) begin
    #(period_ns / 8.0);
    if (rst_n === 1'b0 && reset_seen) begin
      checks++;
      assert (datapath_outputs_at_rest() && bist_fail === 4'd0)
        else fail("an output is still active just after rst_n fell");
    end
  end

  // Outputs known after reset; outputs at rest in reset
  always @(negedge clk) begin
    if (rst_n === 1'b0 && reset_clocks >= 2) begin
      reset_seen = 1'b1;
      assert (datapath_outputs_at_rest() && bist_fail === 4'd0)
        else fail("an output is active while rst_n is low");
    end else if (reset_acted && soft_taken) begin
      assert (datapath_outputs_at_rest())
        else fail("an output other than bist_fail is active in soft reset");
    end else if (reset_seen) begin
      assert (!$isunknown({ctl_busy, ctl_done, dec_valid, post_rd_valid, bist_fail}))
        else fail("unknown control output after reset");
      if (ctl_done === 1'b1 || dec_valid === 1'b1)
        assert (!$isunknown({ctl_converged, ctl_iterations, dec_data, dec_last, dec_error, dec_phase}))
          else fail("unknown status or byte output");
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic idle_inputs();
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = 4'd0;
    ctl_soft_rst = 1'b0;
    ctl_start    = 1'b0;
    ctl_rate     = 2'd0;
    ctl_zw       = 4'd10;
    ctl_max_iter = 4'd8;
    ctl_output   = 1'b1;
    ctl_phase    = 2'd0;
    llr_wr_en    = 1'b0;
    llr_wr_addr  = 8'd0;
    llr_wr_data  = 64'd0;
    post_rd_en   = 1'b0;
    post_rd_addr = 8'd0;
    bist_en      = 1'b0;
    bist_port    = 1'b0;
    bist_men     = 1'b0;
    bist_wen     = 1'b0;
    bist_ren     = 1'b0;
    bist_addr    = 9'd0;
    bist_pattern = 2'd0;
    bist_clear   = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // rst_n falls at an arbitrary point of the cycle and rises between edges,
  // as the top's synchronizer releases it. With soft_cycles > 0,
  // ctl_soft_rst rises with rst_n and stays high for soft_cycles cycles
  // after it, as the top's datapath reset holds it after a chip reset.
  task automatic chip_reset(input int length, input int soft_cycles);
    #(period_ns * real'(random_range(1, 99)) / 100.0);
    chip_reset_now(length, soft_cycles);
  endtask

  task automatic chip_reset_now(input int length, input int soft_cycles);
    rst_n = 1'b0;
    decode_open = 1'b0;
    idle_inputs();
    ctl_soft_rst = soft_cycles > 0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (soft_cycles) @(negedge clk);
    ctl_soft_rst = 1'b0;
  endtask

  // ctl_soft_rst high for length cycles. The bench returns in the first
  // cycle after it. Bytes may still leave while the reset crosses the
  // boundary registers, but none after it ends.
  task automatic soft_reset(input int length);
    ctl_soft_rst = 1'b1;
    repeat (length) @(negedge clk);
    ctl_soft_rst = 1'b0;
    decode_open <= 1'b0;
  endtask

  task automatic write_llr(input int address, input logic [63:0] data);
    llr_wr_en   = 1'b1;
    llr_wr_addr = 8'(address);
    llr_wr_data = data;
    @(negedge clk);
    llr_wr_en   = 1'b0;
  endtask

  // Loading begins in the current cycle, so that the first write can be the
  // first access after a reset
  task automatic load_codeword(input int n);
    for (int a = 0; a < 24 * case_w(n); a++) write_llr(a, case_llr(n, a));
  endtask

  task automatic load_zeros(input int w);
    for (int a = 0; a < 24 * w; a++) write_llr(a, 64'd0);
  endtask

  task automatic start_decode(input int rate, input int w, input int max_iter,
                              input bit last_pass, input int phase, output int start_cycle);
    received.delete();
    decode_open <= 1'b1;
    ctl_rate     = 2'(rate);
    ctl_zw       = 4'(w);
    ctl_max_iter = 4'(max_iter);
    ctl_output   = last_pass;
    ctl_phase    = 2'(phase);
    ctl_start    = 1'b1;
    start_cycle  = cycle;
    @(negedge clk);
    ctl_start    = 1'b0;
  endtask

  task automatic wait_done(input int count_before, input int limit, output bit finished);
    int waited;
    waited = 0;
    while (done_count == count_before && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    finished = done_count > count_before;
    if (!finished) fail($sformatf("no ctl_done within %0d cycles", limit));
    repeat (2) @(negedge clk);
    assert (ctl_busy === 1'b0) else fail("ctl_busy still high two cycles after ctl_done");
    decode_open <= 1'b0;
  endtask

  // Expected result: bytes from the case (index n) or all zero (n < 0)
  task automatic check_decode(input string label, input int n, input int rate, input int w,
                              input bit last_pass, input int phase,
                              input bit converged, input int iterations);
    int count;
    expect_equal({label, " ctl_converged"}, done_converged, converged);
    expect_equal({label, " ctl_iterations"}, done_iterations, iterations);
    count = (converged || last_pass) ? info_bytes(rate, w) : 0;
    expect_equal({label, " byte count"}, received.size(), count);
    for (int b = 0; b < count && b < received.size(); b++) begin
      logic [7:0] wanted;
      wanted = n < 0 ? 8'd0 : case_byte(n, b);
      checks++;
      if (received[b].data !== wanted || received[b].error !== !converged ||
          received[b].phase !== 2'(phase) || received[b].last !== (b == count - 1)) begin
        fail($sformatf("%s byte %0d: data %02x error %0d last %0d phase %0d, expected %02x %0d %0d %0d",
                       label, b, received[b].data, received[b].error, received[b].last,
                       received[b].phase, wanted, !converged, b == count - 1, phase));
      end
    end
  endtask

  function automatic int decode_limit(input int w, input int max_iter);
    return 2000 + max_iter * 300 * w + 400 * w;
  endfunction

  // Load, decode and check one codeword of the case
  task automatic decode_case(input string label, input int n, input bit last_pass,
                             input int phase, output int cycles);
    int  done_before;
    int  start_cycle;
    bit  finished;
    load_codeword(n);
    done_before = done_count;
    start_decode(case_rate(n), case_w(n), case_max_iter(n), last_pass, phase, start_cycle);
    wait_done(done_before, decode_limit(case_w(n), case_max_iter(n)) * (rx_hold_pattern ? 4 : 1), finished);
    cycles = done_cycle - start_cycle;
    if (finished)
      check_decode(label, n, case_rate(n), case_w(n), last_pass, phase,
                   case_converged(n), case_iterations(n));
    $display("INFO %s: rate %0d W %0d iterations %0d converged %0d, %0d cycles",
             label, case_rate(n), case_w(n), done_iterations, done_converged, cycles);
  endtask

  // Zero LLRs: never converged, every iteration run, every byte flagged
  task automatic decode_zeros(input string label, input int rate, input int w, input int max_iter,
                              input bit last_pass, output int cycles);
    int  done_before;
    int  start_cycle;
    bit  finished;
    load_zeros(w);
    done_before = done_count;
    start_decode(rate, w, max_iter, last_pass, 1, start_cycle);
    wait_done(done_before, decode_limit(w, max_iter), finished);
    cycles = done_cycle - start_cycle;
    if (finished) check_decode(label, -1, rate, w, last_pass, 1, 1'b0, max_iter);
  endtask

  // Posterior words 0..count-1, read back to back
  task automatic read_posteriors(input int count);
    post_data.delete();
    for (int a = 0; a < count; a++) begin
      post_rd_en   = 1'b1;
      post_rd_addr = 8'(a);
      post_issue_cycle.push_back(cycle);
      @(negedge clk);
    end
    post_rd_en = 1'b0;
    repeat (40) @(negedge clk);
    expect_equal("posterior words returned", post_data.size(), count);
  endtask

  // Hard decisions of the posterior information words against the bytes
  task automatic check_posteriors_against_bytes(input string label, input int count);
    for (int a = 0; a < count && a < post_data.size() && a < received.size(); a++) begin
      logic [7:0] decisions;
      for (int l = 0; l < LANES; l++) decisions[l] = post_data[a][8 * l + 7];
      checks++;
      if (decisions !== received[a].data)
        fail($sformatf("%s: posterior word %0d decides %02x, byte was %02x",
                       label, a, decisions, received[a].data));
    end
  endtask

  // Long stretches with dec_ready low, then bursts of draining
  always @(negedge clk) begin
    if (reset_acted && rx_hold_pattern && random_range(1, 200) == 1) rx_hold <= !rx_hold;
    if (!rx_hold_pattern) rx_hold <= 1'b0;
  end

  // ==========================================================================
  // Memory BIST through the bist_* ports
  // ==========================================================================

  task automatic bist_access(input bit write, input int address, input int pattern);
    bist_men     = 1'b1;
    bist_wen     = write;
    bist_ren     = !write;
    bist_addr    = 9'(address);
    bist_pattern = 2'(pattern);
    @(negedge clk);
    bist_men     = 1'b0;
    bist_wen     = 1'b0;
    bist_ren     = 1'b0;
  endtask

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  task automatic march(input int port, input int zero, input int one);
    bist_port = port[0];
    for (int a = 0; a < 512; a++) bist_access(1'b1, a, zero);
    for (int a = 0; a < 512; a++) begin
      bist_access(1'b0, a, zero);
      bist_access(1'b1, a, one);
    end
    for (int a = 0; a < 512; a++) begin
      bist_access(1'b0, a, one);
      bist_access(1'b1, a, zero);
    end
    for (int a = 511; a >= 0; a--) begin
      bist_access(1'b0, a, zero);
      bist_access(1'b1, a, one);
    end
    for (int a = 511; a >= 0; a--) begin
      bist_access(1'b0, a, one);
      bist_access(1'b1, a, zero);
    end
    for (int a = 0; a < 512; a++) bist_access(1'b0, a, zero);
    repeat (12) @(negedge clk);
  endtask

  // ==========================================================================
  // Schedule of the layered loop
  // ==========================================================================

  // Cycle of the last edge's update in a decode of the given rate and
  // iterations at lifting size 8 W, counted from the first read, following
  // the pipeline section of the specification. Edges of a row group are read
  // in consecutive cycles and each is written excess + d cycles after its
  // read, its update two cycles before the write. Edge 0 of a row group is
  // read at the earliest cycle t0 that meets every start condition: the
  // previous row group's edges are issued (t0 >= t + d), the update stage is
  // free (t0 >= t + 2 d - d'), each of its words has its pending write
  // presented no later than the issue cycle t0 - 1, and in a later iteration
  // t0 >= restart + the last update of the previous iteration. The
  // specification's reading is excess 8 and restart 2 (issue in the cycle
  // after the update).
  function automatic int schedule_stop(input int rate, input int w, input int iterations,
                                       input int excess, input int restart);
    int written [240];
    int words [24];
    int start;
    int degree;
    int previous_start;
    int previous_degree;
    int last_update;
    for (int a = 0; a < 240; a++) written[a] = -1000;
    previous_start  = -1000;
    previous_degree = 0;
    last_update     = 0;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      for (int layer = 0; layer < rows_of(rate); layer++) begin
        for (int i = 0; i < w; i++) begin
          degree = 0;
          for (int e = 0; e < 24; e++) begin
            int j;
            j = ROM_COLUMNS[rate][layer][e];
            if (j >= 0) begin
              int b;
              b = ((BASE_MATRIX[rate][layer][j] + ROM_OFFSET[rate][layer]) % (8 * w)) % w;
              words[degree] = j * w + (i + b) % w;
              degree++;
            end
          end

          // start conditions
          start = 0;
          if (previous_degree > 0) begin
            start = previous_start + previous_degree;
            if (start < previous_start + 2 * previous_degree - degree)
              start = previous_start + 2 * previous_degree - degree;
          end
          if (iteration > 0 && layer == 0 && i == 0 && start < last_update + restart)
            start = last_update + restart;
          for (int e = 0; e < degree; e++)
            if (start < written[words[e]] + 1) start = written[words[e]] + 1;

          // writes and updates
          for (int e = 0; e < degree; e++) written[words[e]] = start + e + degree + excess;
          last_update     = start + 2 * degree - 1 + excess - 2;
          previous_start  = start;
          previous_degree = degree;
        end
      end
    end
    return last_update;
  endfunction

  function automatic int degree_of(input int rate, input int layer);
    int count;
    count = 0;
    for (int e = 0; e < 24; e++)
      if (ROM_COLUMNS[rate][layer][e] >= 0) count++;
    return count;
  endfunction

  // Edges that one pass over every row group issues at W = 1
  function automatic int edges_of(input int rate);
    int count;
    count = 0;
    for (int layer = 0; layer < rows_of(rate); layer++) count += degree_of(rate, layer);
    return count;
  endfunction

  // Cycles that the update stage rule adds to one pass over the layers
  function automatic int degree_falls(input int rate);
    int sum;
    sum = 0;
    for (int layer = 1; layer < rows_of(rate); layer++)
      if (degree_of(rate, layer) < degree_of(rate, layer - 1))
        sum += degree_of(rate, layer - 1) - degree_of(rate, layer);
    return sum;
  endfunction

  // Cycles that seven more iterations add to a decode, as the bench measures
  function automatic int schedule_difference(input int rate, input int w, input int excess,
                                            input int restart);
    return schedule_stop(rate, w, 8, excess, restart) - schedule_stop(rate, w, 1, excess, restart);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Cycles that seven more iterations add to a decode of zero LLRs
  task automatic measure_iteration(input int rate, input int w, output int difference);
    int one;
    int eight;
    decode_zeros($sformatf("zero rate %0d W %0d max 1", rate, w), rate, w, 1, 1'b0, one);
    decode_zeros($sformatf("zero rate %0d W %0d max 8", rate, w), rate, w, 8, 1'b0, eight);
    difference = eight - one;
    $display("INFO rate %0d W %0d: max_iter 1 takes %0d cycles, max_iter 8 takes %0d",
             rate, w, one, eight);
    if (difference % 7 != 0) fail($sformatf("rate %0d W=%0d iterations differ in length", rate, w));
  endtask

  task automatic run_workload();
    int cycles;
    int measured_10;
    int measured_1;
    int measured_3;
    int excess;
    int restart;
    int fits;
    int failures;
    read_case("ldpc_workload");
    for (int n = 0; n < codeword_count; n++)
      decode_case($sformatf("workload codeword %0d", n), n, 1'b1, n % 3, cycles);

    failures = errors;
    measure_iteration(0, 10, measured_10);
    measure_iteration(0, 1, measured_1);
    measure_iteration(0, 3, measured_3);
    $display("INFO pipeline section as written (excess 8, restart 2) predicts %0d, %0d and %0d cycles an iteration at W=1, 3 and 10, measured %0d, %0d and %0d",
             schedule_difference(0, 1, 8, 2) / 7, schedule_difference(0, 3, 8, 2) / 7,
             schedule_difference(0, 10, 8, 2) / 7, measured_1 / 7, measured_3 / 7, measured_10 / 7);

    // The loop excess and the restart gap that explain W=1 and W=10 together.
    // At W=1 every layer boundary waits for the loop, so a unit of excess adds
    // about twelve cycles an iteration; at W=10 it adds four to seven, while
    // a unit of restart adds one to both.
    fits    = 0;
    excess  = -1;
    restart = -1;
    for (int x = 0; x <= 24; x++)
      for (int r = 1; r <= 24; r++)
        if (schedule_difference(0, 1, x, r) == measured_1 && schedule_difference(0, 10, x, r) == measured_10) begin
          fits++;
          excess  = x;
          restart = r;
        end
    if (fits != 1) begin
      fail($sformatf("%0d loop latencies explain %0d and %0d cycles for seven iterations at W=1 and W=10",
                     fits, measured_1, measured_10));
    end else begin
      $display("INFO W=1 and W=10 fit loop excess %0d and restart %0d alone", excess, restart);
      expect_equal("W=3 cycles for seven iterations against the fitted schedule", measured_3,
                   schedule_difference(0, 3, excess, restart));

      // The same schedule for every rate at W = 8, 9 and 10, the sizes at
      // which every word slot of a block column takes part, and the
      // pipeline section's table at W = 10. A pending flag that is missed
      // or left set moves some of these.
      for (int rate = 0; rate < 4; rate++) begin
        for (int w = 8; w <= 10; w++) begin
          int measured;
          if (rate == 0 && w == 10) measured = measured_10;
          else measure_iteration(rate, w, measured);
          expect_equal($sformatf("rate %0d W=%0d cycles for seven iterations against the fitted schedule",
                                 rate, w), measured, schedule_difference(rate, w, excess, restart));
          if (w == 10)
            expect_equal($sformatf("rate %0d W=10 iteration against the pipeline section's table", rate),
                         measured / 7, ITERATION_TABLE[rate]);
        end
      end
    end

    // Figures only from clean measurements
    if (errors == failures) begin
      $display("FIGURE iteration_cycles %0d", measured_10 / 7);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE loop_excess %0d", excess);
    end
  endtask

  task automatic run_rates();
    int cycles;
    read_case("ldpc_rates");
    for (int n = 0; n < codeword_count; n++)
      decode_case($sformatf("rates codeword %0d", n), n, 1'b1, n % 3, cycles);

    // Not the last pass: a failed decode sends nothing
    for (int n = 0; n < codeword_count; n++) begin
      if (!case_converged(n)) begin
        decode_case($sformatf("rates codeword %0d, not last pass", n), n, 1'b0, 2, cycles);
        break;
      end
    end
  endtask

  // A codeword that converges on iteration k against zeros with max_iter k,
  // which end on a check sweep. By the pipeline section's table the zeros
  // reach ctl_done 6 cycles after the stop and the codeword 9 + bytes, so
  // the rest of the difference is the sweep.
  // The sweep starts 3 cycles after the last update as an iteration does,
  // issues its E edges without waiting for a write, waits F cycles in all
  // at the update stage rule where the degree falls, and takes its last
  // check d + 5 cycles after its last read: E to E + F + d + 8 cycles.
  task automatic measure_sweep(input int n);
    int    done_before;
    int    start_cycle;
    bit    finished;
    int    converged_cycles;
    int    zero_cycles;
    int    added;
    int    edges;
    int    limit;
    int    rate;
    int    w;
    string label;
    rate  = case_rate(n);
    w     = case_w(n);
    label = $sformatf("rates codeword %0d with max_iter 8", n);
    load_codeword(n);
    done_before = done_count;
    start_decode(rate, w, 8, 1'b1, 0, start_cycle);
    wait_done(done_before, decode_limit(w, 8), finished);
    converged_cycles = done_cycle - start_cycle;
    if (finished) check_decode(label, n, rate, w, 1'b1, 0, 1'b1, case_iterations(n));
    decode_zeros($sformatf("zeros of rate %0d W %0d with max_iter %0d", rate, w, case_iterations(n)),
                 rate, w, case_iterations(n), 1'b0, zero_cycles);
    added = zero_cycles - converged_cycles + 3 + info_bytes(rate, w);
    edges = edges_of(rate) * w;
    limit = edges + degree_falls(rate) + degree_of(rate, rows_of(rate) - 1) + 8;
    $display("INFO rate %0d W %0d: check sweep of %0d edges takes %0d cycles", rate, w, edges, added);
    checks++;
    if (added < edges || added > limit)
      fail($sformatf("rate %0d W %0d: check sweep takes %0d cycles, expected %0d to %0d", rate, w,
                     added, edges, limit));
  endtask

  task automatic run_syndrome();
    int cycles;
    int swept;
    int kept;
    int measured;
    read_case("ldpc_syndrome");

    // Every codeword of the case runs max_iter iterations and a check sweep.
    // The last ones keep a zero posterior that one lane alone reads, one
    // codeword for each lane, so they must end unconverged.
    swept = 0;
    kept  = 0;
    for (int n = 0; n < codeword_count; n++) begin
      expect_equal($sformatf("case ldpc_syndrome codeword %0d iterations against max_iter", n),
                   case_iterations(n), case_max_iter(n));
      decode_case($sformatf("syndrome codeword %0d", n), n, 1'b1, n % 3, cycles);
      if (case_converged(n)) swept++;
      else kept++;
    end
    checks++;
    if (swept == 0) fail("case ldpc_syndrome has no codeword that converges on its check sweep");
    checks++;
    if (kept < LANES) fail($sformatf("case ldpc_syndrome has %0d codewords that end unconverged, fewer than the lanes", kept));

    // Converged on the sweep, so the bytes leave without ctl_output
    for (int n = 0; n < codeword_count; n++) begin
      if (case_converged(n) && case_iterations(n) == case_max_iter(n)) begin
        decode_case($sformatf("syndrome codeword %0d, not last pass", n), n, 1'b0, 1, cycles);
        break;
      end
    end

    // Sweep length at W of 3 or less, where iterations stall at layer
    // boundaries
    read_case("ldpc_rates");
    measured = 0;
    for (int n = 0; n < codeword_count; n++) begin
      if (case_converged(n) && case_iterations(n) < 8 && case_w(n) <= 3) begin
        measure_sweep(n);
        measured++;
      end
    end
    checks++;
    if (measured == 0) fail("case ldpc_rates has no converging codeword at W of 3 or less");
  endtask

  task automatic run_zero();
    int cycles;
    read_case("ldpc_rates");
    for (int n = 0; n < codeword_count; n++) begin
      bit all_zero;
      all_zero = 1'b1;
      for (int a = 0; a < 24 * case_w(n); a++) if (case_llr(n, a) != 0) all_zero = 1'b0;
      if (all_zero) begin
        decode_case($sformatf("zero codeword %0d of the case", n), n, 1'b1, 0, cycles);
        expect_equal("zero codeword converged in the case", case_converged(n), 0);
      end
    end
    decode_zeros("zero rate 3 W 1", 3, 1, 8, 1'b1, cycles);
    decode_zeros("zero rate 1 W 4", 1, 4, 2, 1'b1, cycles);
    decode_zeros("zero rate 2 W 7", 2, 7, 5, 1'b1, cycles);
    decode_zeros("zero rate 0 W 10, not last pass", 0, 10, 3, 1'b0, cycles);
    read_posteriors(240);
    for (int a = 0; a < post_data.size(); a++) begin
      checks++;
      if (post_data[a] != 64'd0) fail($sformatf("posterior word %0d of a zero codeword is not zero", a));
    end
  endtask

  task automatic run_backpressure();
    int cycles;
    read_case("ldpc_workload");
    rx_hold_pattern  = 1'b1;
    rx_drain_percent = 30;
    for (int n = 0; n < codeword_count; n++)
      decode_case($sformatf("backpressure codeword %0d", n), n, 1'b1, n % 3, cycles);
    read_case("ldpc_rates");
    for (int n = 0; n < codeword_count; n += 3)
      decode_case($sformatf("backpressure rates codeword %0d", n), n, 1'b1, 2, cycles);
    rx_hold_pattern  = 1'b0;
    rx_drain_percent = 100;
  endtask

  // Accesses in the last cycle of the recovery after a reset: a start with
  // other settings, an LLR write and a posterior read, none of which may be
  // taken. The bench then stands in the first cycle that takes transfers.
  task automatic refused_accesses();
    ctl_rate     = 2'd3;
    ctl_zw       = 4'd1;
    ctl_max_iter = 4'd1;
    ctl_output   = 1'b1;
    ctl_phase    = 2'd3;
    ctl_start    = 1'b1;
    llr_wr_en    = 1'b1;
    llr_wr_addr  = 8'd1;
    llr_wr_data  = PROBE_IGNORED;
    post_rd_en   = 1'b1;
    post_rd_addr = 8'd0;
    @(negedge clk);
    ctl_start    = 1'b0;
    llr_wr_en    = 1'b0;
    post_rd_en   = 1'b0;
  endtask

  // A start in the current cycle of codeword n, loaded before the reset
  task automatic probe_start(input int n, input string label);
    int done_before;
    int start_cycle;
    bit finished;
    done_before = done_count;
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 2, start_cycle);
    wait_done(done_before, decode_limit(case_w(n), case_max_iter(n)), finished);
    if (finished)
      check_decode(label, n, case_rate(n), case_w(n), 1'b1, 2, case_converged(n), case_iterations(n));
    expect_equal({label, ": stray bytes"}, stray_bytes, 0);
  endtask

  // A write of word 0 in the current cycle, then zeros to words 2 to 23 at
  // W = 1, with word 1 zero from before the reset. One iteration over zeros
  // leaves every posterior equal to its channel word, because each row's
  // minimum is 0, so posterior word 0 shows the write and word 1 shows that
  // the refused write was not taken.
  task automatic probe_load(input string label);
    int         done_before;
    int         start_cycle;
    bit         finished;
    logic [7:0] decisions;
    write_llr(0, PROBE_TAKEN);
    for (int a = 2; a < 24; a++) write_llr(a, 64'd0);
    done_before = done_count;
    start_decode(0, 1, 1, 1'b1, 2, start_cycle);
    wait_done(done_before, decode_limit(1, 1), finished);
    for (int l = 0; l < LANES; l++) decisions[l] = PROBE_TAKEN[8 * l + 7];
    expect_equal({label, ": ctl_converged"}, done_converged, 0);
    expect_equal({label, ": ctl_iterations"}, done_iterations, 1);
    expect_equal({label, ": byte count"}, received.size(), 12);
    for (int b = 0; b < 12 && b < received.size(); b++) begin
      checks++;
      if (received[b].data !== (b == 0 ? decisions : 8'd0) || received[b].error !== 1'b1 ||
          received[b].phase !== 2'd2 || received[b].last !== (b == 11))
        fail($sformatf("%s byte %0d: data %02x error %0d last %0d phase %0d", label, b,
                       received[b].data, received[b].error, received[b].last, received[b].phase));
    end
    read_posteriors(24);
    for (int a = 0; a < 24 && a < post_data.size(); a++) begin
      checks++;
      if (post_data[a] !== (a == 0 ? PROBE_TAKEN : 64'd0))
        fail($sformatf("%s: posterior word %0d is %016x", label, a, post_data[a]));
    end
    expect_equal({label, ": stray bytes"}, stray_bytes, 0);
  endtask

  // A reset in the cycle in which dec_last is high, after a one-iteration
  // decode of zeros at W = 1 (12 bytes). A clear that waited for the next
  // edge would leave dec_last high until then. rst_n falls once the bench
  // has seen the last byte. ctl_soft_rst is set in the cycle of the byte
  // before, so that its boundary register takes it on the edge that raises
  // the last byte, which then never shows.
  task automatic reset_on_last_byte(input bit chip, input string label);
    int start_cycle;
    int seen;
    load_zeros(1);
    start_decode(0, 1, 1, 1'b1, 3, start_cycle);
    seen = 0;
    while (seen < (chip ? 12 : 11) && cycle - start_cycle < decode_limit(1, 1)) begin
      @(negedge clk);
      if (dec_valid === 1'b1) seen++;
    end
    if (chip) begin
      if (dec_last !== 1'b1) fail({label, ": no last byte to reset on"});
      #(period_ns / 16.0);
      chip_reset_now(2, 4);
    end else begin
      soft_reset(1);
    end
    wait_cycles(SOFT_RECOVERY - 1);
    if (!chip) expect_equal({label, ": bytes before the soft reset"}, received.size(), 11);
    refused_accesses();
    probe_load({label, ", then a load in the fourth cycle"});
  endtask

  task automatic run_reset();
    int  cycles;
    int  done_before;
    int  start_cycle;
    bit  finished;
    int  n;
    read_case("ldpc_rates");
    n = 0;

    // One cycle of ctl_soft_rst, the minimum, in mid-decode
    load_codeword(n);
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 1, start_cycle);
    wait_cycles(40);
    if (ctl_busy !== 1'b1) fail("decode not running at the soft reset");
    soft_reset(1);
    wait_cycles(SOFT_RECOVERY - 1);
    refused_accesses();
    probe_start(n, "start in the fourth cycle after a one-cycle soft reset in mid-decode");

    // Four cycles later in a decode, with word 1 cleared for the load probe
    load_codeword(n);
    write_llr(1, 64'd0);
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 1, start_cycle);
    wait_cycles(1020);
    if (ctl_busy !== 1'b1) fail("decode not running at the soft reset");
    soft_reset(4);
    wait_cycles(SOFT_RECOVERY - 1);
    refused_accesses();
    probe_load("load in the fourth cycle after a four-cycle soft reset in mid-decode");

    // One cycle in mid-output of a zero codeword; a case then decodes in full
    load_zeros(10);
    start_decode(0, 10, 1, 1'b1, 0, start_cycle);
    while (received.size() < 10 && cycle - start_cycle < decode_limit(10, 8)) @(negedge clk);
    if (received.size() < 10) fail("no output to interrupt");
    soft_reset(1);
    wait_cycles(SOFT_RECOVERY - 1);
    refused_accesses();
    probe_load("load in the fourth cycle after a one-cycle soft reset in mid-output");
    n = 5;
    decode_case("decode after a soft reset in mid-output", n, 1'b1, 1, cycles);

    // Transfers during soft reset are refused
    load_codeword(n);
    post_data.delete();
    ctl_soft_rst = 1'b1;
    @(negedge clk);
    for (int a = 0; a < 24 * case_w(n); a++) write_llr(a, ~case_llr(n, a));
    post_rd_en = 1'b1;
    @(negedge clk);
    post_rd_en = 1'b0;
    done_before = done_count;
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;
    repeat (6) @(negedge clk);
    ctl_soft_rst = 1'b0;
    repeat (20) @(negedge clk);
    expect_equal("ctl_done after a start in soft reset", done_count, done_before);
    expect_equal("posterior words read in soft reset", post_data.size(), 0);
    post_data.delete();
    done_before = done_count;
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 1, start_cycle);
    wait_done(done_before, decode_limit(case_w(n), case_max_iter(n)), finished);
    if (finished)
      check_decode("writes ignored in soft reset", n, case_rate(n), case_w(n), 1'b1, 1,
                   case_converged(n), case_iterations(n));

    // rst_n as the top applies it, with ctl_soft_rst held four cycles past
    // its release, in mid-decode and in mid-output
    n = 2;
    load_codeword(n);
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 0, start_cycle);
    wait_cycles(random_range(20, 600));
    chip_reset(2, 4);
    wait_cycles(SOFT_RECOVERY - 1);
    refused_accesses();
    probe_start(n, "start in the fourth cycle after rst_n with ctl_soft_rst in mid-decode");

    load_zeros(10);
    start_decode(0, 10, 1, 1'b1, 0, start_cycle);
    while (received.size() < 3 && cycle - start_cycle < decode_limit(10, 8)) @(negedge clk);
    if (received.size() < 3) fail("no output to interrupt");
    chip_reset(2, 4);
    wait_cycles(SOFT_RECOVERY - 1);
    refused_accesses();
    probe_load("load in the fourth cycle after rst_n with ctl_soft_rst in mid-output");

    reset_on_last_byte(1'b0, "ctl_soft_rst taken on the edge of the last byte");
    reset_on_last_byte(1'b1, "rst_n just after the edge of the last byte");

    // rst_n alone, whose recovery the specification does not give: a start
    // in the fourth cycle after its release
    n = 3;
    load_codeword(n);
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 0, start_cycle);
    wait_cycles(random_range(20, 600));
    chip_reset(2, 0);
    wait_cycles(SOFT_RECOVERY + 1);
    probe_start(n, "start in the fourth cycle after rst_n alone");
  endtask

  task automatic run_bist();
    int cycles;
    read_case("ldpc_rates");
    ctl_soft_rst = 1'b1;
    bist_en      = 1'b1;
    repeat (6) @(negedge clk);

    march(0, 0, 1);
    expect_equal("bist_fail after March C- on port A, solid", bist_fail, 0);
    march(1, 2, 3);
    expect_equal("bist_fail after March C- on port B, checkerboard", bist_fail, 0);
    march(0, 3, 2);
    expect_equal("bist_fail after March C- on port A, checkerboard", bist_fail, 0);
    march(1, 1, 0);
    expect_equal("bist_fail after March C- on port B, solid", bist_fail, 0);

    // bist_wen without bist_men is no access on either port, so the solid
    // background stays and reads back through both ports
    for (int port = 0; port < 2; port++) begin
      bist_port = port[0];
      for (int a = 0; a < 4; a++) bist_access(1'b1, a, 0);
      for (int a = 0; a < 4; a++) begin
        bist_wen     = 1'b1;
        bist_addr    = 9'(a);
        bist_pattern = 2'd1;
        @(negedge clk);
        bist_wen     = 1'b0;
      end
      for (int read_port = 0; read_port < 2; read_port++) begin
        bist_port = read_port[0];
        for (int a = 0; a < 4; a++) bist_access(1'b0, a, 0);
      end
      repeat (12) @(negedge clk);
      expect_equal($sformatf("bist_fail after bist_wen without bist_men on port %0d", port), bist_fail, 0);
    end

    // A read against the wrong background stands for a failing cell
    bist_port = 1'b0;
    for (int a = 0; a < 4; a++) bist_access(1'b1, a, 0);
    for (int a = 0; a < 4; a++) bist_access(1'b0, a, 1);
    repeat (12) @(negedge clk);
    expect_equal("bist_fail after mismatched reads", bist_fail, 4'b1111);
    ctl_soft_rst = 1'b0;
    repeat (6) @(negedge clk);
    ctl_soft_rst = 1'b1;
    repeat (6) @(negedge clk);
    expect_equal("bist_fail kept through a soft reset", bist_fail, 4'b1111);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (6) @(negedge clk);
    expect_equal("bist_fail after bist_clear", bist_fail, 0);

    bist_en = 1'b0;
    repeat (6) @(negedge clk);
    ctl_soft_rst = 1'b0;
    repeat (4) @(negedge clk);
    decode_case("decode after BIST", 0, 1'b1, 1, cycles);
    decode_case("decode after BIST", 8, 1'b1, 2, cycles);
  endtask

  task automatic run_busy();
    int  done_before;
    int  start_cycle;
    bit  finished;
    int  n;
    int  count;
    read_case("ldpc_rates");
    n = 0;
    load_codeword(n);
    done_before = done_count;
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 1, start_cycle);
    while (ctl_busy !== 1'b1 && cycle - start_cycle < 20) @(negedge clk);
    if (ctl_busy !== 1'b1) fail("ctl_busy did not rise after ctl_start");

    // While busy: overwrite every channel word, read posteriors, start again
    repeat (2) @(negedge clk);
    for (int a = 0; a < 24 * case_w(n); a++) begin
      post_rd_en   = 1'b1;
      post_rd_addr = 8'(a);
      write_llr(a, ~case_llr(n, a));
    end
    post_rd_en = 1'b0;
    if (ctl_busy !== 1'b1) fail("decode ended before the bench finished its writes");
    expect_equal("posterior words read while busy", post_data.size(), 0);
    ctl_rate  = 2'd3;
    ctl_zw    = 4'd1;
    ctl_start = 1'b1;
    @(negedge clk);
    ctl_start = 1'b0;

    // The settings are taken at ctl_start, so other values until the end of
    // the decode change nothing in it
    ctl_max_iter = 4'd1;
    ctl_output   = 1'b0;
    ctl_phase    = 2'd2;
    wait_done(done_before, decode_limit(case_w(n), case_max_iter(n)), finished);
    ctl_rate     = 2'(case_rate(n));
    ctl_zw       = 4'(case_w(n));
    ctl_max_iter = 4'(case_max_iter(n));
    ctl_output   = 1'b1;
    ctl_phase    = 2'd1;
    if (finished)
      check_decode("decode with writes while busy", n, case_rate(n), case_w(n), 1'b1, 1,
                   case_converged(n), case_iterations(n));
    repeat (200) @(negedge clk);
    expect_equal("ctl_done pulses of one decode", done_count, done_before + 1);

    // Posterior hard decisions match the decoded bytes
    count = info_bytes(case_rate(n), case_w(n));
    read_posteriors(count);
    check_posteriors_against_bytes("posteriors after decode", count);

    // The channel area still holds the case: decode it again without a load
    done_before = done_count;
    start_decode(case_rate(n), case_w(n), case_max_iter(n), 1'b1, 2, start_cycle);
    wait_done(done_before, decode_limit(case_w(n), case_max_iter(n)), finished);
    if (finished)
      check_decode("second decode of the same channel words", n, case_rate(n), case_w(n), 1'b1, 2,
                   case_converged(n), case_iterations(n));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    idle_inputs();

    // rst_n starts high and falls at once, so that every flop clears on an edge
    rst_n = 1'b1;
    #(period_ns * 0.1);
    rst_n = 1'b0;
    #(period_ns * 0.2);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (test_name)
      "workload":     run_workload();
      "rates":        run_rates();
      "zero":         run_zero();
      "backpressure": begin watchdog_cycles = 1500000; run_backpressure(); end
      "reset":        run_reset();
      "bist":         run_bist();
      "busy":         run_busy();
      "syndrome":     run_syndrome();
      default:        fail({"unknown test ", test_name});
    endcase

    repeat (20) @(negedge clk);
    expect_equal("bytes outside a decode", stray_bytes, 0);
    $display("INFO dec_ready low for %0d cycles, at most %0d bytes buffered", ready_low_cycles,
             rx_count_peak);
    $display("INFO %0d checks, %0d failed, %0d cycles", checks, errors, cycle);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
