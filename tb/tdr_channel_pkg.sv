// ============================================================================
// tdr_channel_pkg.sv
// Lane stimulus from a channel with reflections and crosstalk
// ============================================================================

package tdr_channel_pkg;

  import tdr_pkg::*;
  import tdr_model_pkg::*;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // The bench keeps its own generator so that both simulators, and every
  // start state, see the same stimulus for one seed.
  class tdr_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value = next() >> 24;
      return int'(value % longint'(limit));
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Channel
  // --------------------------------------------------------------------------

  // Reflection of gain times the level lag symbols earlier, on one lane or
  // on every lane (lane -1)
  typedef struct {
    int  lane;
    int  lag;
    real gain;
  } tdr_reflection_t;

  // Crosstalk into the victim's error: gain times the aggressor's level at
  // symbol s + offset, where offset is the aggressor's symbol being received
  // at the instant the victim receives symbol s
  typedef struct {
    int  victim;
    int  aggressor;
    int  offset;
    real gain;
  } tdr_coupling_t;

  class tdr_channel;

    localparam int MAX_TAPS = 16;

    real             amplitude;
    real             residual;
    real             noise;
    tdr_reflection_t reflections [$];
    tdr_coupling_t   couplings   [$];

    function new();
      amplitude = 64.0;
      residual  = 0.0;
      noise     = 0.6;
    endfunction

    function void reflect(int lane, int lag, real gain);
      tdr_reflection_t reflection;
      reflection.lane = lane;
      reflection.lag  = lag;
      reflection.gain = gain;
      reflections.push_back(reflection);
    endfunction

    function void couple(int victim, int aggressor, int offset, real gain);
      tdr_coupling_t coupling;
      coupling.victim    = victim;
      coupling.aggressor = aggressor;
      coupling.offset    = offset;
      coupling.gain      = gain;
      couplings.push_back(coupling);
    endfunction

    // Gains are applied in fixed point, 1/4096 of an error step, and a
    // slicer error is rounded half away from zero and clipped to 5 bits.
    function int quantize(int value);
      int rounded;
      rounded = (value < 0) ? -((-value + 2048) >>> 12) : (value + 2048) >>> 12;
      if (rounded > 15)
        return 15;
      if (rounded < -16)
        return -16;
      return rounded;
    endfunction

    function int weight(real gain);
      return int'($floor(amplitude * gain * 4096.0 + 0.5));
    endfunction

    // Streams of words words, repeated
    function tdr_model build(int unsigned words, longint unsigned seed);
      tdr_model             model;
      tdr_random            random;
      int                   symbols;
      int                   index;
      int                   value;
      int                   noise_weight;
      int                   residual_weight;
      int                   taps;
      int                   lags      [MAX_TAPS];
      int                   weights   [MAX_TAPS];
      int                   sources   [MAX_TAPS];
      longint unsigned      bits;
      logic [DEC_WIDTH-1:0] dec;
      logic [ERR_WIDTH-1:0] err;

      model           = new(words);
      random          = new(seed);
      symbols         = words * SYMBOLS;
      noise_weight    = int'($floor(noise * 4096.0 + 0.5));
      residual_weight = weight(residual);

      // Scrambled PAM4 decisions, kept in the model's level arrays until
      // each word is written back in its encoded form
      for (int lane = 0; lane < LANES; lane++) begin
        for (int s = 0; s < symbols; s++) begin
          if (s % 32 == 0)
            bits = random.next();
          model.level[lane][s] = byte'(2 * int'(bits[1:0]) - 3);
          bits = bits >> 2;
        end
      end

      // Slicer errors: reflections at lag L read the lane's own level at
      // s - L, and crosstalk reads the aggressor's level at s + offset
      for (int lane = 0; lane < LANES; lane++) begin
        taps = 0;
        foreach (reflections[r])
          if ((reflections[r].lane < 0 || reflections[r].lane == lane) && taps < MAX_TAPS) begin
            lags[taps]    = reflections[r].lag;
            weights[taps] = weight(reflections[r].gain);
            sources[taps] = lane;
            taps++;
          end
        foreach (couplings[c])
          if (couplings[c].victim == lane && taps < MAX_TAPS) begin
            lags[taps]    = -couplings[c].offset;
            weights[taps] = weight(couplings[c].gain);
            sources[taps] = couplings[c].aggressor;
            taps++;
          end
        for (int unsigned word = 0; word < words; word++) begin
          for (int i = 0; i < SYMBOLS; i++) begin
            int s = int'(word) * SYMBOLS + i;
            value = residual_weight * model.level[lane][s];
            for (int t = 0; t < taps; t++) begin
              index = s - lags[t];
              if (index < 0)
                index += symbols;
              else if (index >= symbols)
                index -= symbols;
              value += weights[t] * model.level[sources[t]][index];
            end
            value += ((int'(random.next() >> 52) - 2048) * noise_weight) >>> 11;
            dec[2*i +: 2]               = 2'((model.level[lane][s] + 3) / 2);
            err[ERR_BITS*i +: ERR_BITS] = ERR_BITS'(quantize(value));
          end
          model.dec_word[lane][word] = dec;
          model.err_word[lane][word] = err;
        end
      end
      // Decoded back from the words, as the design sees them
      for (int lane = 0; lane < LANES; lane++)
        for (int unsigned word = 0; word < words; word++)
          model.set_word(lane, word, model.dec_word[lane][word], model.err_word[lane][word]);
      return model;
    endfunction

  endclass

endpackage
