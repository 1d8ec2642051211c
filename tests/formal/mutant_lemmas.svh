  // Equal state apart from the order-0 flags
  always_comb begin
    assert (original.ready_valid == mutant.ready_valid);
    assert (original.ready_base == mutant.ready_base);
    assert (original.head_valid == mutant.head_valid);
    assert (original.head_base == mutant.head_base);
    assert (original.head_next == mutant.head_next);
    assert (original.reserve_valid == mutant.reserve_valid);
    assert (original.reserve_base == mutant.reserve_base);
    assert (original.reserve_broken == mutant.reserve_broken);
    assert (original.broken_region == mutant.broken_region);
    assert (original.queue_base == mutant.queue_base);
    assert (original.queue_order == mutant.queue_order);
    assert (original.queue_count == mutant.queue_count);
    assert (original.state == mutant.state);
    assert (original.building == mutant.building);
    assert (original.work_base == mutant.work_base);
    assert (original.work_order == mutant.work_order);
    assert (original.work_select == mutant.work_select);
    assert (original.list_order == mutant.list_order);
    assert (original.return_to_decide == mutant.return_to_decide);
    assert (original.unlink_lane == mutant.unlink_lane);
    assert (original.unlink_head == mutant.unlink_head);
    assert (original.unlink_previous == mutant.unlink_previous);
    assert (original.unlink_next == mutant.unlink_next);
    assert (original.unlink_previous_head == mutant.unlink_previous_head);
    assert (original.build_index == mutant.build_index);
    assert (original.build_count == mutant.build_count);
    assert (original.reads_outstanding == mutant.reads_outstanding);
    assert (original.granted_order == mutant.granted_order);
    assert (original.freed_words == mutant.freed_words);
    assert (original.issued_request == mutant.issued_request);
    assert (original.issued_write == mutant.issued_write);
    assert (original.issued_address == mutant.issued_address);
    assert (original.issued_write_data == mutant.issued_write_data);
    assert (original.stored_write == mutant.stored_write);
    assert (original.stored_order == mutant.stored_order);
    assert (original.stored_block == mutant.stored_block);
    assert (original.stored_value == mutant.stored_value);
    assert (original.stored_clear == mutant.stored_clear);
    assert (original.alloc_grant == mutant.alloc_grant);
    assert (original.alloc_base == mutant.alloc_base);
    assert (original.alloc_from_reserve == mutant.alloc_from_reserve);
    assert (original.alloc_fail == mutant.alloc_fail);
    assert (original.build_done == mutant.build_done);
    assert (original.free_words == mutant.free_words);
    assert (original.flag_bank[0].buddy_flag == mutant.flag_bank[0].buddy_flag);
    assert (original.flag_bank[1].buddy_flag == mutant.flag_bank[1].buddy_flag);
    assert (original.flag_bank[2].buddy_flag == mutant.flag_bank[2].buddy_flag);
    assert (original.flag_bank[3].buddy_flag == mutant.flag_bank[3].buddy_flag);
    assert (original.flag_bank[4].buddy_flag == mutant.flag_bank[4].buddy_flag);
    assert (original.flag_bank[1].flags == mutant.flag_bank[1].flags);
    assert (original.flag_bank[2].flags == mutant.flag_bank[2].flags);
    assert (original.flag_bank[3].flags == mutant.flag_bank[3].flags);
    assert (original.flag_bank[4].flags == mutant.flag_bank[4].flags);
  end

  // An order-0 flag of the mutant is also set by a listed larger block at its
  // word, and listed blocks at one word never meet. Skip the cycle of the clear,
  // because a reset cycle opens every flag group for the stored write.
  for (genvar word = 0; word < 1024; word++) begin : word_flags
    logic [4:0] listed;

    for (genvar order = 0; order < 5; order++) begin : order_flag
      if (word % (1 << order) == 0) begin : aligned
        assign listed[order] = original.flag_bank[order].flags[word >> order];
      end else begin : unaligned
        assign listed[order] = 1'b0;
      end
    end

    always_comb begin
      if (!original.stored_clear) begin
        assert (mutant.flag_bank[0].flags[word] == |listed);
        assert ((listed & (listed - 5'd1)) == 5'd0);
      end
    end
  end

  // A listed block holds no granted word
  for (genvar order = 1; order < 5; order++) begin : listed_order
    for (genvar block = 0; block < (1024 >> order); block++) begin : listed_block
      always_comb begin
        if (!original.stored_clear && original.flag_bank[order].flags[block]) begin
          assert (allocated[block << order +: 1 << order] == '0);
        end
      end
    end
  end

  // A queued free lies in no listed block of order 1 or more
  for (genvar entry = 0; entry < 8; entry++) begin : queued
    for (genvar order = 1; order < 5; order++) begin : queued_order
      always_comb begin
        if (!original.stored_clear && 4'(entry) < original.queue_count) begin
          assert (!original.flag_bank[order].flags[original.queue_base[entry] >> order]);
        end
      end
    end
  end
