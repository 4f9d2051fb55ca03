  function automatic void run_hooks(int slot);
    int window;
    if (observation_at.exists(slot)) begin
      window = observation_at[slot];
      for (int w = 0; w < 256; w++)
        model.load_observation(w / 128, w % 128, observation_windows[window][w]);
      observation_at.delete(slot);
    end
    if (obs_reset_at.exists(slot)) begin
      model.obs_reset();
      obs_reset_at.delete(slot);
    end
    if (obs_hold_at.exists(slot)) begin
      model.obs_reset_hold(obs_hold_at[slot]);
      obs_hold_at.delete(slot);
    end
    if (capture_done_at.exists(slot)) begin
      model.capture_done();
      capture_done_at.delete(slot);
    end
    if (update_done_at.exists(slot)) begin
      model.update_done(update_done_at[slot]);
      update_done_at.delete(slot);
    end
  endfunction

  function automatic void step_slot(int slot);
    slot_word_t item;
    slot_out_t out;
    int r;
    r = ring(slot);
    run_hooks(slot);
    if (!in_accepted[r]) return;
    if (in_epoch[r] != model_epoch) begin
      model.reset();
      model_epoch = in_epoch[r];
      last_stepped = -1;
    end
    item = in_log[r];
    out = model.step(item.valid, item.user, item.data);
    if (out.has_drive && last_stepped >= 0) begin
      expect_drive[ring(last_stepped + 18)] = out;
      expect_drive_set[ring(last_stepped + 18)] = 1'b1;
      expect_drive_epoch[ring(last_stepped + 18)] = in_epoch[ring(last_stepped)];
    end
    if (out.sts_valid) begin
      expect_sts[ring(slot + 8)] = out.sts_data;
      expect_sts_known[ring(slot + 8)] = out.sts_known;
      expect_sts_set[ring(slot + 8)] = 1'b1;
      expect_sts_mask[ring(slot + 8)] = status_mask_at.exists(slot) ? status_mask_at[slot] : 8'hff;
      expect_sts_epoch[ring(slot + 8)] = in_epoch[r];
    end
    last_stepped = slot;
  endfunction

  function automatic string drive_text(logic [27:0] value);
    return $sformatf("(I %0d, Q %0d)", $signed(value[13:0]), $signed(value[27:14]));
  endfunction

  function automatic void compare_branch(int cycle, string branch, logic valid_expected,
                                         logic [27:0] data_expected, bit data_known,
                                         logic valid_seen, logic [27:0] data_seen, bit judge_zero);
    if (valid_seen !== valid_expected)
      mismatch($sformatf("%s drive of slot %0d (cycle %0d): tvalid expected %0b, got %0b",
                     branch, cycle - 18, cycle, valid_expected, valid_seen));
    if (valid_expected && data_known && data_seen !== data_expected)
      mismatch($sformatf("%s drive of slot %0d (cycle %0d): expected %s, got %s", branch, cycle - 18,
                     cycle, drive_text(data_expected), drive_text(data_seen)));
    if (!valid_expected && judge_zero && data_seen !== '0)
      mismatch($sformatf("%s drive in cycle %0d: tdata %h with tvalid low", branch, cycle, data_seen));
  endfunction

  function automatic void compare_drives(int cycle);
    int r;
    port_word_t seen;
    slot_out_t out;
    bit live;
    bit judge_zero;
    r = ring(cycle);
    seen = out_log[r];
    out = '0;
    live = expect_drive_set[r] && expect_drive_epoch[r] == out_epoch[r] && out_reset_age[r] > 0;
    if (live) out = expect_drive[r];
    judge_zero = out_reset_age[r] > FLUSH_CYCLES;
    compare_branch(cycle, "carrier", live && out.drive_valid, out.car, out.drive_known,
                   seen.car_valid, seen.car, judge_zero);
    compare_branch(cycle, "peak 1", live && out.drive_valid, out.pk1, out.drive_known,
                   seen.pk1_valid, seen.pk1, judge_zero);
    compare_branch(cycle, "peak 2", live && out.drive_valid, out.pk2, out.drive_known,
                   seen.pk2_valid, seen.pk2, judge_zero);
    if (live && out.drive_valid) drives_checked++;
    expect_drive_set[r] = 1'b0;
  endfunction

  function automatic void compare_status(int cycle);
    int r;
    port_word_t seen;
    bit live;
    r = ring(cycle);
    seen = out_log[r];
    live = expect_sts_set[r] && expect_sts_epoch[r] == out_epoch[r] && out_reset_age[r] > 0;
    if (seen.sts_valid !== live)
      mismatch($sformatf("status in cycle %0d (read in slot %0d, address %h): tvalid expected %0b, got %0b",
                     cycle, cycle - 8, in_log[ring(cycle - 8)].data[31:16], live, seen.sts_valid));
    if (live && expect_sts_known[r] && (seen.sts & expect_sts_mask[r]) !== (expect_sts[r] & expect_sts_mask[r]))
      mismatch($sformatf("status in cycle %0d (read in slot %0d, address %h): expected %h, got %h",
                     cycle, cycle - 8, in_log[ring(cycle - 8)].data[31:16], expect_sts[r], seen.sts));
    if (!live && out_reset_age[r] > FLUSH_CYCLES && seen.sts !== '0)
      mismatch($sformatf("status in cycle %0d: tdata %h with tvalid low", cycle, seen.sts));
    if (live) reads_checked++;
    expect_sts_set[r] = 1'b0;
  endfunction

  // Slot p is stepped once cycle p + 17 has been seen, which settles the
  // drives of slot p - 1 and the status of slot p.
  function automatic void check_progress(int e);
    while (next_check + 19 <= e && next_check < check_hold) begin
      step_slot(next_check);
      if (next_check >= 1) compare_drives(next_check + 17);
      compare_status(next_check + 8);
      next_check++;
    end
    if (e - next_check > LOG_SIZE - 64)
      fail($sformatf("scoreboard held at slot %0d for too long", next_check));
  endfunction

  // wait until the scoreboard has judged every slot before this one
  task automatic settle(int slot);
    while (next_check < slot) @(slot_tick);
  endtask
