  // Every clk_dp cycle gives one observation sample of the drives seen in
  // that cycle, and every clk_obs cycle sends the two oldest.
  function automatic void observe_drives(port_word_t seen);
    sample_t car;
    sample_t pk1;
    sample_t pk2;
    car = seen.car_valid ? seen.car : '0;
    pk1 = seen.pk1_valid ? seen.pk1 : '0;
    pk2 = seen.pk2_valid ? seen.pk2 : '0;
    obs_fifo.push_back(amplifier.observe(car, pk1, pk2));
    obs_fifo_cycle.push_back(edge_count - 1);
    while (obs_fifo.size() > 8) begin
      void'(obs_fifo.pop_front());
      void'(obs_fifo_cycle.pop_front());
    end
  endfunction

  // Find a captured window among the words sent after a time, at most span
  // words on. The first match wins; where words repeat, any match gives the
  // same memory contents.
  function automatic int locate_window(logic [63:0] window [256], realtime after, int span);
    int first;
    bit same;
    first = obs_word_count - 1;
    while (first > 0 && first > obs_word_count - SENT_SIZE + 300 && sent_time[(first - 1) % SENT_SIZE] > after)
      first--;
    for (int start = first; start < first + span; start++) begin
      same = 1;
      for (int w = 0; w < 256 && same; w++)
        if (sent_word[(start + w) % SENT_SIZE] !== window[w]) same = 0;
      if (same) begin
        located_word = start;
        return start - first;
      end
    end
    return -1;
  endfunction
