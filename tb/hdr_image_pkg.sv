// ======================================================================
// hdr_image_pkg.sv    test images and codec sizes for the bench
// ======================================================================

`timescale 1ns/1ps

package hdr_image_pkg;

  // --------------------------------------------------------------------
  // Image parameters
  // --------------------------------------------------------------------
  int unsigned amp_base = 10;
  int unsigned amp_step = 4;

  function automatic int unsigned hash32(int unsigned value);
    int unsigned v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  // Pixel x of line n, exposure e (0 L, 1 M, 2 S), camera c, seed s
  function automatic logic [11:0] pixel(int unsigned s, int unsigned c, int unsigned e,
                                        int unsigned n, int unsigned x);
    int unsigned key;
    int unsigned h;
    int unsigned amp;
    int unsigned noise;
    int unsigned value;
    key = s * 32'h9E3779B9 + c * 32'h85EBCA6B + e * 32'hC2B2AE35 + n * 32'h27D4EB2F
          + x * 32'h165667B1;
    h = hash32(key);
    amp = amp_base + (n % 4) * amp_step;
    noise = (h % (2 * amp + 1)) - amp;
    value = 512 + 1024 * e + 128 * c + ((x * (5 + c)) >> 4) + 3 * n + noise;
    return value[11:0];
  endfunction

  function automatic logic [47:0] beat_pixels(int unsigned s, int unsigned c, int unsigned e,
                                              int unsigned n, int unsigned t);
    logic [47:0] word;
    for (int i = 0; i < 4; i++)
      word[12*i +: 12] = pixel(s, c, e, n, 4 * t + i);
    return word;
  endfunction

  // --------------------------------------------------------------------
  // Compressed size
  // --------------------------------------------------------------------
  // Words of a row of width w after the lossless codec, coded against line
  // n - 1 of the same image unless no_prev is set.
  function automatic int row_words(int unsigned s, int unsigned c, int unsigned e,
                                   int unsigned n, int w, bit no_prev);
    int unsigned row [1920];
    int unsigned up [1920];
    int mapped [1920];
    int bits;
    int a, b, cc, prediction, residual, m, k, q, sum, length;
    for (int x = 0; x < w; x++) begin
      row[x] = pixel(s, c, e, n, x);
      up[x] = no_prev ? 0 : pixel(s, c, e, n - 1, x);
    end
    bits = 0;
    for (int x = 0; x < w; x++) begin
      a = (x == 0) ? up[0] : row[x-1];
      b = up[x];
      cc = (x == 0) ? up[0] : up[x-1];
      if (cc >= ((a > b) ? a : b))
        prediction = (a < b) ? a : b;
      else if (cc <= ((a < b) ? a : b))
        prediction = (a > b) ? a : b;
      else
        prediction = a + b - cc;
      residual = (int'(row[x]) - prediction) & 4095;
      if (residual >= 2048)
        residual = residual - 4096;
      m = (residual >= 0) ? 2 * residual : -2 * residual - 1;
      mapped[x] = m;
      sum = ((x >= 2) ? mapped[x-2] : 0) + ((x >= 3) ? mapped[x-3] : 0);
      length = 0;
      while ((sum >> length) != 0)
        length++;
      k = length - 2;
      if (k < 0)
        k = 0;
      if (k > 11)
        k = 11;
      q = m >> k;
      bits += (q < 12) ? q + 1 + k : 24;
    end
    return (bits + 255) / 256;
  endfunction

endpackage
