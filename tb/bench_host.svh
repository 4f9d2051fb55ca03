  function automatic logic [15:0] table_address(int branch, logic bank, int node, int byte_index);
    return TABLE_BASE | 16'(branch << 9) | 16'(bank << 8) | 16'(node << 3) | 16'(byte_index);
  endfunction

  function automatic void queue_table_write(int branch, int node, logic [63:0] word);
    for (int j = 0; j < 4; j++) queue_write(STAGE_BASE + 16'(2 * j), word[16 * j +: 16]);
    queue_write(ADDR_TABLE_WRITE, 16'(branch << 5) | 16'(node));
  endfunction

  // all 32 nodes of the three shadow tables
  function automatic void queue_table_image(image_t image);
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 32; n++) queue_table_write(b, n, image[b][n]);
  endfunction

  task automatic read_status(output logic [15:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  task automatic read_bytes(logic [15:0] addresses [$], output logic [7:0] data [$]);
    int ticket [$];
    logic [7:0] value;
    data = {};
    foreach (addresses[n]) ticket.push_back(queue_read(addresses[n]));
    foreach (ticket[n]) begin
      wait_response(ticket[n], value);
      data.push_back(value);
    end
  endtask

  task automatic read_table_image(logic bank, output image_t image);
    logic [15:0] addresses [$];
    logic [7:0] data [$];
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 32; n++)
        for (int y = 0; y < 8; y++) addresses.push_back(table_address(b, bank, n, y));
    read_bytes(addresses, data);
    for (int b = 0; b < 3; b++)
      for (int n = 0; n < 32; n++)
        for (int y = 0; y < 8; y++) image[b][n][8 * y +: 8] = data[(b * 32 + n) * 8 + y];
  endtask

  task automatic read_reference_window(output window_t window);
    logic [15:0] addresses [$];
    logic [7:0] data [$];
    for (int w = 0; w < 256; w++)
      for (int y = 0; y < 8; y++) addresses.push_back(REF_BASE | 16'(w << 3) | 16'(y));
    read_bytes(addresses, data);
    for (int w = 0; w < 256; w++)
      for (int y = 0; y < 8; y++) window[w][8 * y +: 8] = data[w * 8 + y];
  endtask

  // words 0 to 255 of the capture, memory 0 then memory 1
  task automatic read_observation_window(output window_t window);
    logic [15:0] addresses [$];
    logic [7:0] data [$];
    for (int w = 0; w < 256; w++)
      for (int y = 0; y < 8; y++)
        addresses.push_back(OBS_BASE | 16'((w / 128) << 10) | 16'((w % 128) << 3) | 16'(y));
    read_bytes(addresses, data);
    for (int w = 0; w < 256; w++)
      for (int y = 0; y < 8; y++) window[w][8 * y +: 8] = data[w * 8 + y];
  endtask

  // Poll STATUS every slot until a bit reaches a value; gives the slot of
  // the first read that saw it.
  task automatic poll_status(int bit_index, logic value, int limit, output int slot,
                             output logic [7:0] status);
    int ticket [$];
    int n;
    n = 0;
    slot = -1;
    status = '0;
    while (slot < 0) begin
      if (queued_slots.size() < 2 && n < limit) begin
        ticket.push_back(queue_read(ADDR_STATUS));
        n++;
      end
      @(slot_tick);
      while (slot < 0 && ticket.size() > 0 && response.exists(ticket[0])) begin
        if (response[ticket[0]][bit_index] === value) begin
          slot = response_slot[ticket[0]];
          status = response[ticket[0]];
        end
        void'(ticket.pop_front());
      end
      if (slot < 0 && n >= limit && ticket.size() == 0)
        fail($sformatf("STATUS bit %0d did not reach %0b within %0d reads", bit_index, value, limit));
      if (slot < 0 && ticket.size() > 0 && request_slot.exists(ticket[0])
          && edge_count > request_slot[ticket[0]] + 12)
        fail($sformatf("no response to the STATUS read in slot %0d", request_slot[ticket[0]]));
    end
    drain();
    wait_slots(10);
  endtask
