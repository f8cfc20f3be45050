// ============================================================================
// caf_tb_pkg.sv : testbench constants and channelizer reference
// ============================================================================

`timescale 1ns / 1ps

package caf_tb_pkg;

  // Register addresses
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_DELAY        = 8'h03;
  localparam logic [7:0] REG_SCALE        = 8'h04;
  localparam logic [7:0] REG_REPLAY       = 8'h05;
  localparam logic [7:0] REG_LIST_COUNT   = 8'h06;
  localparam logic [7:0] REG_LIST_DROPS   = 8'h07;
  localparam logic [7:0] REG_SAMPLE_LO    = 8'h08;
  localparam logic [7:0] REG_SAMPLE_HI    = 8'h09;
  localparam logic [7:0] REG_TIME_LO      = 8'h0A;
  localparam logic [7:0] REG_TIME_HI      = 8'h0B;
  localparam logic [7:0] REG_DWELL_CYCLES = 8'h0C;
  localparam logic [7:0] REG_COEF         = 8'h10;

  // Status bits
  localparam int ST_SYNCED          = 0;
  localparam int ST_DWELL_BUSY      = 1;
  localparam int ST_DWELL_WAITING   = 2;
  localparam int ST_REPLAY_BUSY     = 3;
  localparam int ST_REPLAY_WAITING  = 4;
  localparam int ST_RINGS_VALID     = 5;
  localparam int ST_DWELL_REFUSED   = 8;
  localparam int ST_REPLAY_REFUSED  = 9;
  localparam int ST_CAPTURE_ABORTED = 10;
  localparam int ST_LIST_DROPPED    = 11;
  localparam int ST_SYNC_MISS       = 12;
  localparam int ST_OVERRUN         = 13;

  // Ring frame status byte
  localparam logic [7:0] RS_DONE  = 8'h01;
  localparam logic [7:0] RS_RESET = 8'h02;
  localparam logic [7:0] RS_BUSY  = 8'h04;
  localparam logic [7:0] RS_LATE  = 8'h08;

  localparam logic [15:0] ID_VALUE = 16'hCAF1;

  localparam int DEFAULT_COEFS [32] = '{
       -1,    -34,   -152,   -372,   -650,   -873,   -866,   -432,
      596,   2301,   4640,   7431,  10364,  13057,  15120,  16240,
    16240,  15120,  13057,  10364,   7431,   4640,   2301,    596,
     -432,   -866,   -873,   -650,   -372,   -152,    -34,     -1
  };

  // Programmed sets of the chan_coef and sat cases
  localparam int SKEWED_COEFS [32] = '{
    -32768,   -367,   -904,  -1394,  -1404,   -443,   1892,   5773,
     11032,  17142,  23282,  28491,  31867,  32767,  30960,  26683,
     20601,  13658,   6885,   1180,  -2853,  -5000,  -5427,  -4592,
     -3089,  -1494,   -234,    488,    684,    526, -20000,  32767
  };

  localparam int BOXCAR_COEF = 32767;

  // Rounding and saturation
  function automatic longint rhu(longint x, int s);
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int n);
    longint top = (longint'(1) <<< (n - 1)) - 1;
    longint bottom = -(longint'(1) <<< (n - 1));
    if (x > top)
      return top;
    if (x < bottom)
      return bottom;
    return x;
  endfunction

  function automatic longint r181(longint x);
    return (181 * x + 128) >>> 8;
  endfunction

  // Channelizer frame: history[j] is {I, Q} of s[j], s[0] the frame's last sample
  function automatic logic [191:0] channelize(logic [19:0] history [32], int coefs [32]);
    longint vr [8];
    longint vi [8];
    longint ar [4];
    longint ai [4];
    longint br [4];
    longint bi [4];
    longint pr [4];
    longint pi [4];
    longint c0r, c0i, c1r, c1i, d0r, d0i, d1r, d1i;
    longint e0r, e0i, e1r, e1i, f0r, f0i, f1r, f1i;
    longint xr [8];
    longint xi [8];
    logic [191:0] channels;

    for (int k = 0; k < 8; k++) begin
      longint sr = 0;
      longint si = 0;
      for (int t = 0; t < 4; t++) begin
        sr += longint'(coefs[k + 8 * t]) * longint'($signed(history[k + 8 * t][19:10]));
        si += longint'(coefs[k + 8 * t]) * longint'($signed(history[k + 8 * t][9:0]));
      end
      vr[k] = sat(rhu(sr, 9), 16);
      vi[k] = sat(rhu(si, 9), 16);
    end

    for (int k = 0; k < 4; k++) begin
      ar[k] = vr[k] + vr[k + 4];
      ai[k] = vi[k] + vi[k + 4];
      br[k] = vr[k] - vr[k + 4];
      bi[k] = vi[k] - vi[k + 4];
    end

    pr[0] = br[0];
    pi[0] = bi[0];
    pr[1] = r181(br[1] - bi[1]);
    pi[1] = r181(br[1] + bi[1]);
    pr[2] = -bi[2];
    pi[2] = br[2];
    pr[3] = r181(-br[3] - bi[3]);
    pi[3] = r181(br[3] - bi[3]);

    c0r = ar[0] + ar[2];
    c0i = ai[0] + ai[2];
    c1r = ar[1] + ar[3];
    c1i = ai[1] + ai[3];
    d0r = ar[0] - ar[2];
    d0i = ai[0] - ai[2];
    d1r = -(ai[1] - ai[3]);
    d1i = ar[1] - ar[3];
    e0r = pr[0] + pr[2];
    e0i = pi[0] + pi[2];
    e1r = pr[1] + pr[3];
    e1i = pi[1] + pi[3];
    f0r = pr[0] - pr[2];
    f0i = pi[0] - pi[2];
    f1r = -(pi[1] - pi[3]);
    f1i = pr[1] - pr[3];

    xr[0] = c0r + c1r;
    xi[0] = c0i + c1i;
    xr[4] = c0r - c1r;
    xi[4] = c0i - c1i;
    xr[2] = d0r + d1r;
    xi[2] = d0i + d1i;
    xr[6] = d0r - d1r;
    xi[6] = d0i - d1i;
    xr[1] = e0r + e1r;
    xi[1] = e0i + e1i;
    xr[5] = e0r - e1r;
    xi[5] = e0i - e1i;
    xr[3] = f0r + f1r;
    xi[3] = f0i + f1i;
    xr[7] = f0r - f1r;
    xi[7] = f0i - f1i;

    for (int c = 0; c < 8; c++) begin
      longint yr = sat(rhu(xr[c], 7), 12);
      longint yi = sat(rhu(xi[c], 7), 12);
      channels[24 * c +: 24] = {yr[11:0], yi[11:0]};
    end
    return channels;
  endfunction

endpackage
