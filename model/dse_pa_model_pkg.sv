package dse_pa_model_pkg;

  import dse_model_pkg::*;

  localparam int PA_HISTORY = 128;

  // stand-in for the amplifier and the observation receiver. It is stimulus
  // for the testbench and takes no part in the design.
  class dse_pa_model;

    // branch gains from drive LSBs to observation LSBs, Q2.14
    int gain_i [3];
    int gain_q [3];
    real compression;
    int delay;
    bit half_sample;

    real combined_i [PA_HISTORY];
    real combined_q [PA_HISTORY];
    int newest;

    function new();
      for (int b = 0; b < 3; b++) begin
        gain_i[b] = 16384;
        gain_q[b] = 0;
      end
      compression = 0.0;
      delay = 0;
      half_sample = 0;
      clear();
    endfunction

    function void clear();
      for (int n = 0; n < PA_HISTORY; n++) begin
        combined_i[n] = 0.0;
        combined_q[n] = 0.0;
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

    // feed the three drives of one sample (zero for a slot without one) and
    // get the observation sample of the same sample time.
    function complex16_t observe(sample_t car, sample_t pk1, sample_t pk2);
      sample_t drive [3];
      real sum_i;
      real sum_q;
      real power;
      real scale;
      real out_i;
      real out_q;
      int older;
      int oldest;
      complex16_t result;

      drive[0] = car;
      drive[1] = pk1;
      drive[2] = pk2;
      sum_i = 0.0;
      sum_q = 0.0;
      for (int b = 0; b < 3; b++) begin
        sum_i += (real'(gain_i[b]) * real'(drive[b].i) - real'(gain_q[b]) * real'(drive[b].q)) / 16384.0;
        sum_q += (real'(gain_i[b]) * real'(drive[b].q) + real'(gain_q[b]) * real'(drive[b].i)) / 16384.0;
      end

      // mild compression, normalized to a 14-bit full scale
      power = (sum_i * sum_i + sum_q * sum_q) / (8192.0 * 8192.0);
      scale = 1.0 - compression * power;
      newest = (newest + 1) % PA_HISTORY;
      combined_i[newest] = sum_i * scale;
      combined_q[newest] = sum_q * scale;

      // whole-sample delay, then the optional half sample
      older = (newest - delay + PA_HISTORY) % PA_HISTORY;
      oldest = (older - 1 + PA_HISTORY) % PA_HISTORY;
      if (half_sample) begin
        out_i = (combined_i[older] + combined_i[oldest]) / 2.0;
        out_q = (combined_q[older] + combined_q[oldest]) / 2.0;
      end else begin
        out_i = combined_i[older];
        out_q = combined_q[older];
      end
      result.i = quantize(out_i);
      result.q = quantize(out_q);
      return result;
    endfunction

  endclass

endpackage
