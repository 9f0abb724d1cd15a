// ============================================================================
// tdr_model_pkg.sv
// Reference model of profiles, window sums and seeds
// ============================================================================

package tdr_model_pkg;

  import tdr_pkg::*;

  // --------------------------------------------------------------------------
  // Seed and run settings
  // --------------------------------------------------------------------------

  typedef struct {
    int lag;
    int coef;
  } tdr_seed_t;

  typedef struct {
    bit aggr;
    int sweeps;
    int win_log2;
    int aggr_sel [LANES];
    int strip;
    int threshold;
    int main_amp;
  } tdr_run_t;

  // Register fields as the core takes them
  function automatic int clamp_sweeps(int sweeps);
    if (sweeps < 1)
      return 1;
    if (sweeps > 1024)
      return 1024;
    return sweeps;
  endfunction

  function automatic int clamp_win_log2(int win_log2);
    if (win_log2 < 4)
      return 4;
    if (win_log2 > 10)
      return 10;
    return win_log2;
  endfunction

  // --------------------------------------------------------------------------
  // Run abort
  // --------------------------------------------------------------------------

  // Outcome of an ABORT at the run control. ended counts the run's windows
  // whose last word was tagged in the abort's cycle or before it.
  typedef struct {
    bit taken;
    bit aborted;
    int windows;
  } tdr_abort_t;

  // Windows of a whole run
  function automatic int run_windows(tdr_run_t run);
    return clamp_sweeps(run.sweeps) * WINDOWS;
  endfunction

  function automatic tdr_abort_t abort_outcome(tdr_run_t run, bit busy, int ended);
    tdr_abort_t outcome;
    outcome.taken   = busy && ended < run_windows(run);
    outcome.aborted = outcome.taken;
    outcome.windows = outcome.taken ? ended : run_windows(run);
    return outcome;
  endfunction

  // Sweeps that reached one entry in a run that wrote the given number of
  // windows, sweeps one after another
  function automatic int entry_sweeps(int windows, int entry);
    int window = entry / LAGS_PER_CYCLE;
    return windows / WINDOWS + ((window < windows % WINDOWS) ? 1 : 0);
  endfunction

  // One pass over the profiles: a run, its first counted word and the
  // windows that it wrote
  typedef struct {
    tdr_run_t run;
    longint   first_word;
    int       windows;
  } tdr_pass_t;

  // Signed lag of profile entry m
  function automatic int entry_lag(bit aggr, int entry);
    return aggr ? entry - AGGR_OFFSET : entry;
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient of one profile entry
  // --------------------------------------------------------------------------

  // MAIN_AMP of 0 saturates every coefficient, toward the sign of the entry.
  function automatic int coefficient(int profile, int main_amp, int sweeps, int win_log2);
    longint numerator;
    longint denominator;
    longint quotient;

    denominator = longint'(main_amp) * clamp_sweeps(sweeps) * (longint'(1) << clamp_win_log2(win_log2)) * SYMBOLS;
    numerator   = longint'(profile) * 32768;
    if (denominator == 0)
      return (profile < 0) ? -32767 : 32767;
    quotient = numerator / denominator;
    if (quotient > 32767)
      return 32767;
    if (quotient < -32767)
      return -32767;
    return int'(quotient);
  endfunction

  // --------------------------------------------------------------------------
  // Deconvolution of one self profile
  // --------------------------------------------------------------------------

  function automatic void deconvolve(input int profile [LAGS], input int strip, input int threshold,
                                     input int main_amp, input int sweeps, input int win_log2,
                                     ref tdr_seed_t seeds [$]);
    int     best_lag       [SEEDS_PER_LANE];
    longint best_magnitude [SEEDS_PER_LANE];
    longint magnitude;
    int     slot;
    int     coef;
    tdr_seed_t seed;

    seeds.delete();
    for (int i = 0; i < SEEDS_PER_LANE; i++) begin
      best_lag[i]       = -1;
      best_magnitude[i] = -1;
    end

    // Four largest magnitudes, the lower lag first on a tie
    for (int lag = strip + 1; lag < LAGS; lag++) begin
      magnitude = profile[lag];
      if (magnitude < 0)
        magnitude = -magnitude;
      slot = SEEDS_PER_LANE;
      for (int i = SEEDS_PER_LANE - 1; i >= 0; i--)
        if (magnitude > best_magnitude[i])
          slot = i;
      if (slot < SEEDS_PER_LANE) begin
        for (int i = SEEDS_PER_LANE - 1; i > slot; i--) begin
          best_lag[i]       = best_lag[i-1];
          best_magnitude[i] = best_magnitude[i-1];
        end
        best_lag[slot]       = lag;
        best_magnitude[slot] = magnitude;
      end
    end

    // Coefficients at or above the threshold, largest first
    for (int i = 0; i < SEEDS_PER_LANE; i++) begin
      if (best_lag[i] < 0)
        continue;
      coef = coefficient(profile[best_lag[i]], main_amp, sweeps, win_log2);
      if ((coef < 0 ? -coef : coef) >= threshold) begin
        seed.lag  = best_lag[i];
        seed.coef = coef;
        seeds.push_back(seed);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Lane word streams
  // --------------------------------------------------------------------------

  // Longest stream period, in words
  localparam int MAX_WORDS = 52 * 1024;

  // The streams of all four lanes are numbered by one word counter, so word n
  // of every lane is the word that carries the same flit. A stream repeats
  // after period_words words. The arrays have a fixed size, because the
  // correlation loops index them directly.
  class tdr_model;

    int unsigned            period_words;
    int unsigned            period_symbols;
    logic [DEC_WIDTH-1:0]   dec_word [LANES][MAX_WORDS];
    logic [ERR_WIDTH-1:0]   err_word [LANES][MAX_WORDS];
    byte                    level    [LANES][MAX_WORDS * SYMBOLS];
    byte                    error    [LANES][MAX_WORDS * SYMBOLS];

    function new(int unsigned words);
      if (words > MAX_WORDS)
        $fatal(1, "stream of %0d words is longer than %0d", words, MAX_WORDS);
      period_words   = words;
      period_symbols = words * SYMBOLS;
    endfunction

    function int unsigned word_slot(longint word);
      longint slot = word % period_words;
      if (slot < 0)
        slot += period_words;
      return int'(slot);
    endfunction

    function int unsigned symbol_slot(longint symbol);
      longint slot = symbol % period_symbols;
      if (slot < 0)
        slot += period_symbols;
      return int'(slot);
    endfunction

    // Word decode
    function void set_word(int lane, longint word, logic [DEC_WIDTH-1:0] dec, logic [ERR_WIDTH-1:0] err);
      int unsigned slot = word_slot(word);
      int unsigned base = slot * SYMBOLS;
      logic [1:0] code;
      logic [ERR_BITS-1:0] value;

      dec_word[lane][slot] = dec;
      err_word[lane][slot] = err;
      for (int i = 0; i < SYMBOLS; i++) begin
        code  = dec[2*i +: 2];
        value = err[ERR_BITS*i +: ERR_BITS];
        level[lane][base + i] = byte'(2 * int'(code) - 3);
        error[lane][base + i] = byte'($signed(value));
      end
    endfunction

    function logic [DEC_WIDTH-1:0] get_dec(int lane, longint word);
      return dec_word[lane][word_slot(word)];
    endfunction

    function logic [ERR_WIDTH-1:0] get_err(int lane, longint word);
      return err_word[lane][word_slot(word)];
    endfunction

    // Sum of e(s) x d(s - lag) over words first_word to first_word + words - 1
    function longint window_sum(int lane, int ref_lane, longint first_word, int words, int lag);
      int unsigned error_index;
      int unsigned level_index;
      longint      sum;
      int          count;

      error_index = symbol_slot(first_word * SYMBOLS);
      level_index = symbol_slot(first_word * SYMBOLS - lag);
      count       = words * SYMBOLS;
      sum         = 0;
      for (int i = 0; i < count; i++) begin
        sum += int'(error[lane][error_index]) * int'(level[ref_lane][level_index]);
        error_index++;
        if (error_index == period_symbols)
          error_index = 0;
        level_index++;
        if (level_index == period_symbols)
          level_index = 0;
      end
      return sum;
    endfunction

    // P window sums of one window, lag base + j in element j
    function void window_sums(int lane, int ref_lane, bit aggr, longint first_word, int win_log2,
                              int window, output longint sums [LAGS_PER_CYCLE]);
      int entry;

      for (int j = 0; j < LAGS_PER_CYCLE; j++) begin
        entry   = window * LAGS_PER_CYCLE + j;
        sums[j] = 0;
        if (entry < LAGS)
          sums[j] = window_sum(lane, ref_lane, first_word, 1 << clamp_win_log2(win_log2), entry_lag(aggr, entry));
      end
    endfunction

    // First word of a window, sweeps and windows back to back
    function longint window_start(longint first_word, int win_log2, int sweep, int window);
      return first_word + (longint'(sweep) * WINDOWS + window) * (longint'(1) << clamp_win_log2(win_log2));
    endfunction

    // One profile entry after a run
    function int profile_entry(int lane, int ref_lane, bit aggr, longint first_word, int sweeps,
                               int win_log2, int entry);
      int window;
      int words;
      int sum;

      window = entry / LAGS_PER_CYCLE;
      words  = 1 << clamp_win_log2(win_log2);

      // Windows of whole periods all hold the same sum
      if (words % period_words == 0) begin
        sum = int'(window_sum(lane, ref_lane, window_start(first_word, win_log2, 0, window), words,
                              entry_lag(aggr, entry)));
        return sum * clamp_sweeps(sweeps);
      end

      sum = 0;
      for (int sweep = 0; sweep < clamp_sweeps(sweeps); sweep++)
        sum += int'(window_sum(lane, ref_lane, window_start(first_word, win_log2, sweep, window),
                               1 << clamp_win_log2(win_log2), entry_lag(aggr, entry)));
      return sum;
    endfunction

    // Whole profile of one lane after a run
    function void profile(int lane, int ref_lane, bit aggr, longint first_word, int sweeps, int win_log2,
                          output int entries [LAGS]);
      for (int entry = 0; entry < LAGS; entry++)
        entries[entry] = profile_entry(lane, ref_lane, aggr, first_word, sweeps, win_log2, entry);
    endfunction

    // First word of a window whose P sums equal the given ones, searched
    // over starts from low to high, with the number of starts that match
    function longint find_window(int lane, int ref_lane, bit aggr, int win_log2, int window,
                                 int sums [LAGS_PER_CYCLE], longint low, longint high, output int hits);
      longint running [LAGS_PER_CYCLE];
      int     lag     [LAGS_PER_CYCLE];
      bit     used    [LAGS_PER_CYCLE];
      int     words;
      bit     match;
      longint found;

      words = 1 << clamp_win_log2(win_log2);
      for (int j = 0; j < LAGS_PER_CYCLE; j++) begin
        used[j]    = (window * LAGS_PER_CYCLE + j) < LAGS;
        lag[j]     = entry_lag(aggr, window * LAGS_PER_CYCLE + j);
        running[j] = used[j] ? window_sum(lane, ref_lane, low, words, lag[j]) : 0;
      end

      found   = -1;
      hits = 0;
      for (longint first = low; first <= high; first++) begin
        match = 1'b1;
        for (int j = 0; j < LAGS_PER_CYCLE; j++)
          if (used[j] && int'(running[j]) != sums[j])
            match = 1'b0;
        if (match) begin
          if (found < 0)
            found = first;
          hits++;
        end
        for (int j = 0; j < LAGS_PER_CYCLE; j++)
          if (used[j])
            running[j] += window_sum(lane, ref_lane, first + words, 1, lag[j])
                        - window_sum(lane, ref_lane, first, 1, lag[j]);
      end
      return found;
    endfunction

    // Profile of lane K under a run's settings
    function void run_profile(int lane, tdr_run_t run, longint first_word, output int entries [LAGS]);
      int ref_lane = run.aggr ? run.aggr_sel[lane] : lane;
      profile(lane, ref_lane, run.aggr, first_word, run.sweeps, run.win_log2, entries);
    endfunction

    // One entry of the self or aggressor profile after a list of passes, the
    // latest last. The latest pass of that mode that reached the entry's
    // window wrote it, and an entry that no pass reached is not known.
    function int pass_entry(int lane, bit aggr, tdr_pass_t passes [$], int entry, output bit known);
      int sweeps;
      int ref_lane;

      known = 1'b0;
      for (int i = passes.size() - 1; i >= 0; i--) begin
        if (passes[i].run.aggr != aggr)
          continue;
        sweeps = entry_sweeps(passes[i].windows, entry);
        if (sweeps == 0)
          continue;
        known    = 1'b1;
        ref_lane = passes[i].run.aggr ? passes[i].run.aggr_sel[lane] : lane;
        return profile_entry(lane, ref_lane, passes[i].run.aggr, passes[i].first_word, sweeps,
                             passes[i].run.win_log2, entry);
      end
      return 0;
    endfunction

    // Seeds of lane K after a self run
    function void run_seeds(int lane, tdr_run_t run, longint first_word, ref tdr_seed_t seeds [$]);
      int entries [LAGS];
      profile(lane, lane, 1'b0, first_word, run.sweeps, run.win_log2, entries);
      deconvolve(entries, run.strip, run.threshold, run.main_amp, run.sweeps, run.win_log2, seeds);
    endfunction

  endclass

endpackage
