  function automatic int ring(int index);
    return index & (LOG_SIZE - 1);
  endfunction

  // slot queue

  function automatic void queue_slot(logic valid, logic user, logic [41:0] data);
    slot_word_t item;
    item.valid = valid;
    item.user = user;
    item.data = data;
    queued_slots.push_back(item);
    queued_sequence.push_back(-1);
    queued_mark.push_back(-1);
  endfunction

  // the slot of the last queued item, known once it is applied
  function automatic int mark_last();
    queued_mark[queued_mark.size() - 1] = mark_count;
    mark_count++;
    return mark_count - 1;
  endfunction

  task automatic slot_of(int mark, output int slot);
    while (!mark_slot.exists(mark)) @(slot_tick);
    slot = mark_slot[mark];
  endtask

  function automatic void queue_sample(logic [13:0] envelope, logic [13:0] q, logic [13:0] i);
    queue_slot(1'b1, 1'b0, {envelope, q, i});
  endfunction

  function automatic void queue_empty(int count = 1);
    for (int n = 0; n < count; n++) queue_slot(1'b0, 1'b0, '0);
  endfunction

  function automatic void queue_write(logic [15:0] address, logic [15:0] data);
    queue_slot(1'b1, 1'b1, {9'd0, 1'b0, address, data});
  endfunction

  function automatic int queue_read(logic [15:0] address);
    slot_word_t item;
    item.valid = 1'b1;
    item.user = 1'b1;
    item.data = {9'd0, 1'b1, address, 16'd0};
    queued_slots.push_back(item);
    queued_sequence.push_back(read_sequence);
    queued_mark.push_back(-1);
    read_sequence++;
    return read_sequence - 1;
  endfunction

  task automatic wait_slots(int count);
    repeat (count) @(slot_tick);
  endtask

  // all queued slots applied
  task automatic drain();
    while (queued_slots.size() > 0) @(slot_tick);
  endtask

  // a read's byte, or fail when none comes
  task automatic wait_response(int ticket, output logic [7:0] data);
    int limit;
    while (!request_slot.exists(ticket)) @(slot_tick);
    limit = request_slot[ticket] + 12;
    while (!response.exists(ticket) && edge_count <= limit) @(slot_tick);
    if (!response.exists(ticket))
      fail($sformatf("no response to the read in slot %0d", request_slot[ticket]));
    data = response[ticket];
  endtask

  task automatic read_byte(logic [15:0] address, output logic [7:0] data);
    int ticket;
    ticket = queue_read(address);
    wait_response(ticket, data);
  endtask

  task automatic read_register(logic [15:0] address, output logic [15:0] data);
    int low;
    int high;
    logic [7:0] byte_low;
    logic [7:0] byte_high;
    low = queue_read({address[15:1], 1'b0});
    high = queue_read({address[15:1], 1'b1});
    wait_response(low, byte_low);
    wait_response(high, byte_high);
    data = {byte_high, byte_low};
  endtask

  task automatic write_register(logic [15:0] address, logic [15:0] data);
    queue_write(address, data);
    drain();
  endtask
