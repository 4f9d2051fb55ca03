package dse_pa_model_pkg;

  import dse_model_pkg::*;

  localparam int PA_HISTORY = 128;
  localparam int PA_REACH = 16;
  localparam real PA_PI = 3.14159265358979;

  // stand-in for the amplifier and the observation receiver. It is stimulus
  // for the testbench and takes no part in the design.
  class dse_pa_model;

    // branch gains from drive LSBs to observation LSBs, Q2.14
    int gain_i [3];
    int gain_q [3];
    real compression;
    int delay;
    real fraction;
    bit half_sample;

    real drive_i [3][PA_HISTORY];
    real drive_q [3][PA_HISTORY];
    int newest;

    function new();
      for (int b = 0; b < 3; b++) begin
        gain_i[b] = 16384;
        gain_q[b] = 0;
      end
      compression = 0.0;
      delay = 0;
      fraction = 0.0;
      half_sample = 0;
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 3; b++)
        for (int n = 0; n < PA_HISTORY; n++) begin
          drive_i[b][n] = 0.0;
          drive_q[b][n] = 0.0;
        end
      newest = 0;
    endfunction

    function void set_gain(int branch, int real_part, int imaginary_part);
      gain_i[branch] = real_part;
      gain_q[branch] = imaginary_part;
    endfunction

    static function logic signed [15:0] quantize(real value);
      real rounded;
      rounded = $floor(value + 0.5);
      if (rounded > 32767.0) return 16'sd32767;
      if (rounded < -32768.0) return -16'sd32768;
      return 16'($rtoi(rounded));
    endfunction

    // Blackman-windowed sinc, the band-limited interpolator
    static function real kernel(real distance);
      real window;
      if (distance <= -real'(PA_REACH) || distance >= real'(PA_REACH)) return 0.0;
      window = 0.42 + 0.5 * $cos(PA_PI * distance / real'(PA_REACH)) + 0.08 * $cos(2.0 * PA_PI * distance / real'(PA_REACH));
      if (distance == 0.0) return window;
      return window * $sin(PA_PI * distance) / (PA_PI * distance);
    endfunction

    // branch gains and mild compression, normalized to a 14-bit full scale
    function void respond(real in_i [3], real in_q [3], output real out_i, output real out_q);
      real sum_i;
      real sum_q;
      real power;
      real scale;
      sum_i = 0.0;
      sum_q = 0.0;
      for (int b = 0; b < 3; b++) begin
        sum_i += (real'(gain_i[b]) * in_i[b] - real'(gain_q[b]) * in_q[b]) / 16384.0;
        sum_q += (real'(gain_i[b]) * in_q[b] + real'(gain_q[b]) * in_i[b]) / 16384.0;
      end
      power = (sum_i * sum_i + sum_q * sum_q) / (8192.0 * 8192.0);
      scale = 1.0 - compression * power;
      out_i = sum_i * scale;
      out_q = sum_q * scale;
    endfunction

    // the amplifier output for the drives of samples_back samples ago
    function void response_at(int samples_back, output real out_i, output real out_q);
      real in_i [3];
      real in_q [3];
      int index;
      index = (newest - samples_back + PA_HISTORY) % PA_HISTORY;
      for (int b = 0; b < 3; b++) begin
        in_i[b] = drive_i[b][index];
        in_q[b] = drive_q[b][index];
      end
      respond(in_i, in_q, out_i, out_q);
    endfunction

    // Drives delayed by delay + fraction samples. Taps that would lie after
    // the newest drive are left out, so a fraction needs a delay of at least
    // PA_REACH - 1 samples to be exact.
    function void interpolated_response(output real out_i, output real out_q);
      real in_i [3];
      real in_q [3];
      real weight;
      int index;
      for (int b = 0; b < 3; b++) begin
        in_i[b] = 0.0;
        in_q[b] = 0.0;
      end
      for (int back = delay + 1 - PA_REACH; back <= delay + PA_REACH; back++) begin
        if (back < 0) continue;
        weight = kernel(real'(back - delay) - fraction);
        index = (newest - back + PA_HISTORY) % PA_HISTORY;
        for (int b = 0; b < 3; b++) begin
          in_i[b] += weight * drive_i[b][index];
          in_q[b] += weight * drive_q[b][index];
        end
      end
      respond(in_i, in_q, out_i, out_q);
    endfunction

    // feed the three drives of one sample (zero for a slot without one) and
    // get the observation sample of the same sample time.
    function complex16_t observe(sample_t car, sample_t pk1, sample_t pk2);
      sample_t drive [3];
      real out_i;
      real out_q;
      real early_i;
      real early_q;
      complex16_t result;

      drive[0] = car;
      drive[1] = pk1;
      drive[2] = pk2;
      newest = (newest + 1) % PA_HISTORY;
      for (int b = 0; b < 3; b++) begin
        drive_i[b][newest] = real'(drive[b].i);
        drive_q[b][newest] = real'(drive[b].q);
      end

      // whole-sample delay, then the half sample or the fraction
      if (fraction > 0.0) begin
        interpolated_response(out_i, out_q);
      end else begin
        response_at(delay, out_i, out_q);
        if (half_sample) begin
          response_at(delay + 1, early_i, early_q);
          out_i = (out_i + early_i) / 2.0;
          out_q = (out_q + early_q) / 2.0;
        end
      end
      result.i = quantize(out_i);
      result.q = quantize(out_q);
      return result;
    endfunction

  endclass

endpackage
