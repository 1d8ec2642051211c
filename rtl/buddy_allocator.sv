// Buddy allocator

module buddy_allocator
  import rebuild_pkg::MAX_ORDER;
  import rebuild_pkg::POOL_WORDS;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        alloc_valid,
  input  logic [2:0]  alloc_order,
  input  logic        alloc_reserve_ok,
  input  logic        alloc_old_refills,
  output logic        alloc_grant,
  output logic [9:0]  alloc_base,
  output logic [2:0]  alloc_grant_order,
  output logic        alloc_from_reserve,
  output logic        alloc_fail,
  input  logic        frees_expected,

  input  logic        free_valid,
  input  logic [9:0]  free_base,
  input  logic [2:0]  free_order,
  output logic        free_ready,

  input  logic        build_start,
  input  logic [5:0]  build_blocks,
  output logic        build_done,

  output logic        link_request,
  output logic        link_write,
  output logic [7:0]  link_address,
  output logic [63:0] link_write_data,
  input  logic        link_read_valid,
  input  logic [63:0] link_read_data,

  output logic [10:0] free_words,
  output logic        link_access,
  output logic        busy
);

  localparam int ORDERS = MAX_ORDER + 1;
  localparam int FLAG_ORDERS = MAX_ORDER;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  // A power of two, so that the victim pointer wraps by itself
  localparam int PARK_DEPTH = 4;
  localparam int PARK_BITS = $clog2(PARK_DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    PUSH_READ,
    UNLINK_READ,
    NEXT_ISSUE,
    PREVIOUS_READ,
    NEXT_READ,
    HEAD_READ
  } engine_state_t;

  // A link lane holds a valid bit and a block base
  typedef struct packed {
    logic       valid;
    logic [4:0] zero;
    logic [9:0] base;
  } link_t;

  localparam link_t NULL_LINK = '0;

  function automatic link_t make_link(input logic [9:0] base);
    make_link = '{valid: 1'b1, zero: 5'd0, base: base};
  endfunction

  function automatic link_t lane_of(input logic [63:0] row, input logic [1:0] lane);
    lane_of = link_t'(row[16*lane +: 16]);
  endfunction

  // Insert by a loop over the lanes, because Verilator misreads the variable
  // part-select insert as Yosys rewrites it for the mutant runs
  function automatic logic [63:0] with_lane(input logic [63:0] row, input logic [1:0] lane, input link_t value);
    with_lane = row;
    for (int index = 0; index < 4; index++) begin
      if (lane == 2'(index)) with_lane[16*index +: 16] = value;
    end
  endfunction

  function automatic logic [5:0] lowest_of(input logic [5:0] candidates);
    logic seen;
    seen = 1'b0;
    for (int order = 0; order < 6; order++) begin
      lowest_of[order] = candidates[order] & !seen;
      seen = seen | candidates[order];
    end
  endfunction

  function automatic logic [2:0] order_of(input logic [5:0] select);
    order_of = 3'd0;
    for (int order = 0; order < 6; order++) begin
      order_of = order_of | (select[order] ? 3'(order) : 3'd0);
    end
  endfunction

  // Ready blocks, list heads and reserve
  logic [ORDERS-1:0]      ready_valid;
  logic [ORDERS-1:0][9:0] ready_base;
  logic [ORDERS-1:0]      head_valid;
  logic [ORDERS-1:0][9:0] head_base;
  link_t [ORDERS-1:0]     head_next;
  logic                   reserve_valid;
  logic [9:0]             reserve_base;
  logic                   reserve_broken;
  logic [4:0]             broken_region;

  // Parked blocks, free and off the lists. A block freed while its ready
  // register is full waits here, so that the free of its buddy merges in one
  // step instead of an unlink, which takes up to nine cycles.
  logic [PARK_DEPTH-1:0]        park_valid;
  logic [PARK_DEPTH-1:0][9:0]   park_base;
  logic [PARK_DEPTH-1:0][2:0]   park_order;
  logic [PARK_BITS-1:0]         park_victim;
  logic [ORDERS-1:0]            park_held;
  logic [ORDERS-1:0][PARK_DEPTH-1:0] park_first;
  logic [9:0]                   park_take_base;
  logic [PARK_DEPTH-1:0]        park_take;
  logic [PARK_DEPTH-1:0]        park_match;
  logic [PARK_DEPTH-1:0]        park_slot;
  logic                         park_full;
  logic                         pop_parked;
  logic                         work_evicted;

  // Free queue
  logic [QUEUE_DEPTH-1:0][9:0] queue_base;
  logic [QUEUE_DEPTH-1:0][2:0] queue_order;
  logic [QUEUE_BITS:0]         queue_count;
  logic                        queue_empty;
  logic                        free_accept;
  logic [9:0]                  queue_head_base;
  logic [2:0]                  queue_head_order;

  // Engine registers
  engine_state_t          state;
  logic                   building;
  logic [9:0]             work_base;
  logic [2:0]             work_order;
  logic [ORDERS-1:0]      work_select;
  logic [2:0]             list_order;
  logic                   return_to_decide;
  logic [1:0]             unlink_lane;
  logic [9:0]             unlink_head;
  logic [3:0]             lane_is_head;
  link_t                  unlink_previous;
  link_t                  unlink_next;
  logic                   unlink_previous_head;
  logic [5:0]             build_index;
  logic [5:0]             build_count;
  logic [1:0]             reads_outstanding;
  logic [2:0]             granted_order;
  logic [5:0]             freed_words;

  // Engine step decode
  logic                   pop_active;
  logic [2:0]             pop_order;
  logic [ORDERS-1:0]      pop_hot;
  logic [9:0]             pop_head;
  link_t                  pop_next;
  logic                   queue_load;
  logic                   queue_absorb;
  logic                   head_in_region;
  logic                   queue_pop;
  logic                   deciding;
  logic [FLAG_ORDERS-1:0] buddy_listed;
  logic [ORDERS-1:0]      ready_match;
  logic [ORDERS-1:0]      head_match;
  logic                   selected_ready_valid;
  logic                   selected_head_valid;
  logic [9:0]             decide_buddy;
  logic [9:0]             decide_merged;
  logic                   decide_ready_hit;
  logic                   decide_park_hit;
  logic                   decide_park;
  logic                   decide_park_new;
  logic                   decide_park_swap;
  logic                   decide_list_hit;
  logic                   decide_head_hit;
  logic                   decide_place;
  logic                   decide_place_reserve;
  logic                   decide_place_ready;
  logic                   decide_place_empty;
  logic                   decide_push_row;
  logic                   decide_push_read;
  logic                   decide_finish;
  logic                   decide_chain;
  link_t                  read_next;
  link_t                  read_previous;
  logic                   read_previous_head;
  logic                   issue_request;
  logic                   issue_write;
  logic [7:0]             issue_address;
  logic [63:0]            issue_write_data;
  logic                   issued_request;
  logic                   issued_write;
  logic [7:0]             issued_address;
  logic [63:0]            issued_write_data;

  // Free flags of blocks on the lists, orders 0 to 4
  logic                   flag_write;
  logic [2:0]             flag_order;
  logic [9:0]             flag_block;
  logic                   flag_value;
  logic                   flag_clear;
  logic                   buddy_clk;
  logic                   decide_flag_write;
  logic [9:0]             decide_flag_block;
  logic                   stored_write;
  logic [2:0]             stored_order;
  logic [9:0]             stored_block;
  logic                   stored_value;
  logic                   stored_clear;

  assign queue_empty = queue_count == '0;
  assign free_ready = queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH) && !building;
  assign free_accept = free_valid && free_ready;
  assign queue_head_base = queue_base[0];
  assign queue_head_order = queue_order[0];
  assign busy = !queue_empty || state != IDLE || building;
  assign alloc_grant_order = granted_order;
  assign link_access = link_request;

  // Pick the source of a pending request
  logic                     request_pending;
  logic                     source_found;
  logic [ORDERS-1:0]        source_hot;
  logic                     source_ready;
  logic                     ready_found;
  logic [ORDERS-1:0]        ready_hot;
  logic [9:0]               ready_block;
  logic [ORDERS-1:0]        below_ready;
  logic                     refill_found;
  logic [ORDERS-1:0]        refill_hot;
  logic                     refill_background;
  logic                     grant_ready;
  logic                     pop_request;
  logic                     grant_reserve;
  logic                     fail_now;
  logic                     grant_fire;
  logic [ORDERS-1:0]        requested_hot;
  logic [ORDERS-1:0]        order_allowed;
  logic [ORDERS-1:0]        split_now;
  logic [ORDERS-1:0]        take_now;
  logic [ORDERS-1:0]        fill_now;
  logic [ORDERS-1:0][9:0]   fill_base;
  logic [9:0]               grant_block;

  assign request_pending = alloc_valid && !alloc_grant && !alloc_fail && !building;

  // Choose the source for every request order, then select by the request
  always_comb begin
    source_hot = '0;
    ready_hot = '0;
    source_found = 1'b0;
    ready_found = 1'b0;
    source_ready = 1'b0;
    ready_block = '0;
    below_ready = '0;
    for (int request = 0; request < ORDERS; request++) begin
      logic [ORDERS-1:0] available;
      logic [ORDERS-1:0] source_choice;
      logic [ORDERS-1:0] ready_choice;
      logic [9:0]        block_choice;
      logic [ORDERS-1:0] below_choice;
      logic              requested;

      available = (ready_valid | head_valid) & ~((ORDERS'(1) << request) - ORDERS'(1));
      source_choice = lowest_of(available);
      ready_choice = lowest_of(available & ready_valid);
      block_choice = '0;
      for (int order = 0; order < ORDERS; order++) begin
        block_choice = block_choice | {10{ready_choice[order]}} & ready_base[order];
        below_choice[order] = |(ready_choice >> (order + 1));
      end
      requested = requested_hot[request];

      source_hot = source_hot | {ORDERS{requested}} & source_choice;
      ready_hot = ready_hot | {ORDERS{requested}} & ready_choice;
      source_found = source_found | requested & |available;
      ready_found = ready_found | requested & |(available & ready_valid);
      source_ready = source_ready | requested & |(source_choice & ready_valid);
      ready_block = ready_block | {10{requested}} & block_choice;
      below_ready = below_ready | {ORDERS{requested}} & below_choice;
    end
  end

  always_comb begin
    for (int request = 0; request < ORDERS; request++) begin
      requested_hot[request] = alloc_order == 3'(request);
    end
  end

  assign refill_hot = lowest_of(~ready_valid & (head_valid | park_held));
  assign refill_found = |(~ready_valid & (head_valid | park_held));

  // Find the first parked block of each order and a free slot
  always_comb begin
    for (int order = 0; order < ORDERS; order++) begin
      logic seen;
      seen = 1'b0;
      for (int entry = 0; entry < PARK_DEPTH; entry++) begin
        park_first[order][entry] = park_valid[entry] && park_order[entry] == 3'(order) && !seen;
        seen = seen | park_first[order][entry];
      end
      park_held[order] = seen;
    end
    park_slot = '0;
    for (int entry = PARK_DEPTH - 1; entry >= 0; entry--) begin
      if (!park_valid[entry]) park_slot = PARK_DEPTH'(1) << entry;
    end
  end

  assign park_full = &park_valid;

  // Pop an exact-size list block before splitting a larger one, unless the engine is busy or frees are queued
  assign grant_ready = request_pending && ready_found && (source_ready || state != IDLE || !queue_empty);
  assign pop_request = request_pending && source_found && !source_ready && !grant_ready;
  // Take the reserve only once nothing more is to be freed, because a block
  // still on its way back saves the rebuild that a broken reserve needs.
  // Parked blocks are no source, so a request also waits for a due refill,
  // which can move one to its ready register.
  assign grant_reserve = request_pending && !source_found && alloc_reserve_ok && reserve_valid && state == IDLE && queue_empty && !frees_expected && !refill_found;
  assign fail_now = request_pending && !source_found && !(alloc_reserve_ok && reserve_valid) && state == IDLE && queue_empty && !frees_expected && !refill_found;
  assign grant_fire = grant_ready || grant_reserve;
  assign grant_block = grant_reserve ? reserve_base : ready_block;

  // Refill an empty ready register from the park or its list, ahead of the queued frees
  assign refill_background = state == IDLE && !pop_request && !grant_fire && refill_found && !building;

  // Free flags, one bank per order
  for (genvar order = 0; order < FLAG_ORDERS; order++) begin : flag_bank
    localparam int COUNT = POOL_WORDS >> order;
    localparam int INDEX_BITS = 10 - order;
    localparam int GROUPS = COUNT / 32;

    logic [COUNT-1:0]      flags;
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] test_index;
    logic [GROUPS-1:0]     group_select;
    logic [31:0]           bit_select;

    logic                  decide_hit;
    logic                  stored_hit;
    logic                  buddy_flag;

    assign write_index = stored_block[9:order];
    assign test_index = queue_head_base[9:order] ^ INDEX_BITS'(1);
    // A chained load follows a step that lists the current block, so that flag is the only write of a decide step to bypass
    assign decide_hit = deciding && work_select[order] && work_base[9:order] == test_index;
    assign stored_hit = stored_write && stored_order == 3'(order) && write_index == test_index;

    // Take the buddy's flag at load, bypassing pending writes
    always_ff @(posedge buddy_clk) begin
      if (decide_hit) begin
        buddy_flag <= 1'b1;
      end else if (stored_hit) begin
        buddy_flag <= stored_value;
      end else begin
        buddy_flag <= flags[test_index];
      end
    end

    assign buddy_listed[order] = buddy_flag;

    // Decode the stored write in two fields, with the clear enabling every flag
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_select[group] = stored_clear || (stored_write && stored_order == 3'(order) && write_index[INDEX_BITS-1:5] == (INDEX_BITS-5)'(group));
      end
      for (int position = 0; position < 32; position++) begin
        bit_select[position] = stored_clear || write_index[4:0] == 5'(position);
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : flag_group
      logic        gated_clk;
      logic [31:0] group_flags;

      assign flags[32*group +: 32] = group_flags;

      clock_gate u_gate (
        .clk(clk),
        .enable(group_select[group]),
        .reset(reset),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        for (int position = 0; position < 32; position++) begin
          if (bit_select[position]) begin
            group_flags[position] <= stored_value && !stored_clear;
          end
        end
      end
    end
  end

  // Pop ahead of the queue. A direct follower asks for its provisional order
  // about eight cycles before the reader needs the job, and one free can hold
  // the engine longer than that, so its block must already be ready. A pop
  // always has an empty ready register with a parked or listed block behind
  // it, so the queue waits on refill_found, which comes from registers, not
  // on the request. Only a refill takes a parked block, which moves to the
  // ready register in the pop's own cycle, without a link read.
  assign pop_active = state == IDLE && (pop_request || refill_background);
  assign pop_hot = pop_request ? source_hot : refill_hot;
  assign pop_order = order_of(pop_hot);
  assign pop_parked = !pop_request && |(refill_hot & park_held);

  always_comb begin
    park_take = '0;
    park_take_base = '0;
    for (int order = 0; order < ORDERS; order++) begin
      park_take = park_take | {PARK_DEPTH{refill_hot[order]}} & park_first[order];
    end
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      park_take_base = park_take_base | {10{park_take[entry]}} & park_base[entry];
    end
  end

  always_comb begin
    pop_head = '0;
    pop_next = NULL_LINK;
    for (int order = 0; order < ORDERS; order++) begin
      pop_head = pop_head | {10{pop_hot[order]}} & head_base[order];
      pop_next = pop_next | {16{pop_hot[order]}} & head_next[order];
    end
  end
  assign queue_load = state == IDLE && !queue_empty && !building && !head_in_region && !refill_found;

  // Take a free inside a broken reserve off the queue without listing it.
  // Only the reserve user's block starts at the region's base, so its free
  // makes the region whole again.
  assign head_in_region = reserve_broken && queue_head_base[9:5] == broken_region;
  assign queue_absorb = state == IDLE && !queue_empty && !building && head_in_region && !refill_found;

  assign deciding = state == DECIDE;

  // Compare the buddy with the ready block and list head of every order, then select by the one-hot order
  always_comb begin
    for (int order = 0; order < ORDERS; order++) begin
      ready_match[order] = order < MAX_ORDER && ready_valid[order] && ready_base[order] == (work_base ^ (10'd1 << order));
      head_match[order] = head_base[order] == (work_base ^ (10'd1 << order));
    end
  end

  assign selected_ready_valid = |(ready_valid & work_select);
  assign selected_head_valid = |(head_valid & work_select);
  assign decide_buddy = work_base ^ 10'(work_select);
  assign decide_merged = work_base & ~10'(work_select);
  always_comb begin
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      park_match[entry] = park_valid[entry] && park_order[entry] == work_order && park_base[entry] == decide_buddy;
    end
  end

  // A block moved out of the park has no free buddy, and the buddy flag loaded with the free is not its own
  assign decide_ready_hit = |(ready_match & work_select);
  assign decide_park_hit = |park_match && !decide_ready_hit;
  assign decide_list_hit = |(buddy_listed & work_select[FLAG_ORDERS-1:0]) && !decide_ready_hit && !decide_park_hit && !work_evicted;
  assign decide_head_hit = |(head_match & work_select);
  assign decide_place = !decide_ready_hit && !decide_park_hit && !decide_list_hit;
  assign decide_place_reserve = decide_place && work_select[MAX_ORDER] && !reserve_valid && !reserve_broken;
  assign decide_place_ready = decide_place && !decide_place_reserve && !selected_ready_valid;
  assign decide_park = decide_place && !decide_place_reserve && selected_ready_valid && !work_select[MAX_ORDER] && !work_evicted;
  assign decide_park_new = decide_park && !park_full;
  assign decide_park_swap = decide_park && park_full;
  assign decide_place_empty = decide_place && !decide_place_reserve && selected_ready_valid && !decide_park && !selected_head_valid;
  assign decide_push_row = decide_place && !decide_place_reserve && selected_ready_valid && !decide_park && selected_head_valid && !(work_select[0] || work_select[1]);
  assign decide_push_read = decide_place && !decide_place_reserve && selected_ready_valid && !decide_park && selected_head_valid && (work_select[0] || work_select[1]);
  assign decide_finish = deciding && (decide_place_empty || decide_push_row || decide_park_new);

  // Start the next queued free in the cycle that ends the current one in the park or on a list
  assign decide_chain = decide_finish && !queue_empty && !head_in_region;
  assign queue_pop = queue_load || decide_chain || queue_absorb;

  assign read_next = lane_of(link_read_data, unlink_lane);
  assign read_previous = lane_of(link_read_data, unlink_lane ^ 2'd1);

  // Compare every lane with the list head in parallel, then select, because the lane select fans out widely
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_is_head[lane] = link_read_data[16*lane +: 10] == unlink_head;
    end
  end

  assign read_previous_head = lane_is_head[unlink_lane ^ 2'd1];

  // Gate the buddy groups, which load only with a free
  clock_gate u_buddy_gate (
    .clk(clk),
    .enable(queue_pop),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(buddy_clk)
  );

  // Store each flag write for a cycle, because its decode fans out to every flag
  always_ff @(posedge clk) begin
    stored_write <= flag_write && !reset;
    stored_order <= flag_order;
    stored_block <= flag_block;
    stored_value <= flag_value;
    stored_clear <= flag_clear;
  end

  // Write one free flag a cycle
  assign decide_flag_write = deciding && (decide_list_hit || ((decide_place_empty || decide_push_row) && !work_select[MAX_ORDER]));
  assign decide_flag_block = decide_list_hit ? decide_buddy : work_base;

  always_comb begin
    flag_write = decide_flag_write;
    flag_order = work_order;
    flag_block = decide_flag_block;
    flag_value = !decide_list_hit;
    flag_clear = reset || build_start;
    if (pop_active) begin
      flag_write = pop_order < 3'(MAX_ORDER) && !pop_parked;
      flag_order = pop_order;
      flag_block = pop_head;
      flag_value = 1'b0;
    end else if (state == PUSH_READ) begin
      flag_write = link_read_valid;
      flag_block = work_base;
      flag_value = 1'b1;
    end
  end

  // Decide the accesses of the idle and decide steps, which leave from registers in the next cycle
  always_comb begin
    issue_request = 1'b0;
    issue_write = 1'b0;
    issue_address = 8'd0;
    issue_write_data = 64'd0;
    if (pop_active) begin
      issue_request = pop_next.valid && !pop_parked;
      issue_address = pop_next.base[9:2];
    end else if (deciding && decide_list_hit && decide_head_hit) begin
      issue_request = head_next[work_order].valid;
      issue_address = head_next[work_order].base[9:2];
    end else if (deciding && decide_list_hit) begin
      issue_request = 1'b1;
      issue_address = decide_buddy[9:2];
    end else if (deciding && decide_push_row) begin
      // Write the old head's row whole, because a block of order 2 or more owns its row
      issue_request = 1'b1;
      issue_write = 1'b1;
      issue_address = head_base[work_order][9:2];
      issue_write_data = {32'd0, make_link(work_base), head_next[work_order]};
    end else if (deciding && decide_push_read) begin
      issue_request = 1'b1;
      issue_address = head_base[work_order][9:2];
    end
  end

  always_ff @(posedge clk) begin
    issued_request <= issue_request && !reset && !build_start;
    issued_write <= issue_write;
    issued_address <= issue_address;
    issued_write_data <= issue_write_data;
  end

  // Issue link RAM accesses, those that follow read data directly
  always_comb begin
    link_request = issued_request;
    link_write = issued_write;
    link_address = issued_address;
    link_write_data = issued_write_data;
    if (building) begin
      link_request = build_index < build_count;
      link_write = 1'b1;
      link_address = {build_index[4:0], 3'd0};
      link_write_data = 64'd0;
      link_write_data[15:0] = build_index + 6'd1 < build_count ? make_link({build_index[4:0] + 5'd1, 5'd0}) : NULL_LINK;
      link_write_data[31:16] = make_link({build_index[4:0] - 5'd1, 5'd0});
    end else if (link_read_valid) begin
      case (state)
        PUSH_READ: begin
          link_request = 1'b1;
          link_write = 1'b1;
          link_address = head_base[work_order][9:2];
          link_write_data = with_lane(with_lane(link_read_data, head_base[work_order][1:0], head_next[work_order]), head_base[work_order][1:0] ^ 2'd1, make_link(work_base));
        end

        UNLINK_READ: begin
          link_request = !read_previous_head || read_next.valid;
          link_write = 1'b0;
          link_address = read_previous_head ? read_next.base[9:2] : read_previous.base[9:2];
        end

        PREVIOUS_READ: begin
          link_request = 1'b1;
          link_write = 1'b1;
          link_address = unlink_previous.base[9:2];
          link_write_data = with_lane(link_read_data, unlink_previous.base[1:0], unlink_next);
        end

        NEXT_READ: begin
          // Repeat the previous block's change when both share a row, because this row was read before that write
          link_request = 1'b1;
          link_write = 1'b1;
          link_address = unlink_next.base[9:2];
          link_write_data = with_lane(link_read_data, unlink_next.base[1:0] ^ 2'd1, unlink_previous);
          if (!unlink_previous_head && unlink_previous.base[9:2] == unlink_next.base[9:2]) begin
            link_write_data = with_lane(link_write_data, unlink_previous.base[1:0], unlink_next);
          end
        end

        default: begin
        end
      endcase
    end else if (state == NEXT_ISSUE && unlink_next.valid) begin
      link_request = 1'b1;
      link_write = 1'b0;
      link_address = unlink_next.base[9:2];
    end
    if (reset || build_start) begin
      link_request = 1'b0;
    end
  end

  // Update the ready registers. A grant never meets a pop, a decide step
  // that changes them or a pool build, so its split is selected last.
  always_comb begin
    logic requested_below;
    requested_below = 1'b0;
    for (int order = 0; order < ORDERS; order++) begin
      requested_below = requested_below | requested_hot[order];
      order_allowed[order] = requested_below;
      split_now[order] = order < MAX_ORDER && grant_fire && order_allowed[order]
                         && (grant_reserve && alloc_old_refills || below_ready[order]) && !reset && !build_start;
      take_now[order] = grant_ready && ready_hot[order];
      fill_now[order] = pop_active && pop_hot[order]
                        || deciding && decide_place_ready && !grant_fire && work_select[order];
      fill_base[order] = !pop_active ? work_base : pop_parked ? park_take_base : head_base[order];
    end
  end

  always_ff @(posedge clk) begin
    for (int order = 0; order < ORDERS; order++) begin
      if (split_now[order]) begin
        ready_valid[order] <= 1'b1;
        ready_base[order] <= grant_block | (10'd1 << order);
      end else if (reset) begin
        ready_valid[order] <= 1'b0;
      end else if (build_start) begin
        ready_valid[order] <= order == MAX_ORDER && build_blocks > 6'd1;
        if (order == MAX_ORDER) begin
          ready_base[order] <= 10'd32;
        end
      end else if (take_now[order] || deciding && decide_ready_hit && !grant_fire && work_select[order]) begin
        ready_valid[order] <= 1'b0;
      end else if (fill_now[order]) begin
        ready_valid[order] <= 1'b1;
        ready_base[order] <= fill_base[order];
      end
    end
  end

  // Check requests, frees and the lists
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!alloc_valid || alloc_order <= 3'(MAX_ORDER));
      assert (!free_valid || (free_order <= 3'(MAX_ORDER) && (free_base & ((10'd1 << free_order) - 10'd1)) == 10'd0));
      assert (!(state == UNLINK_READ && link_read_valid) || read_previous.valid);
    end
  end

  // Run the engine, the grant path and the free queue
  always_ff @(posedge clk) begin
    alloc_grant <= 1'b0;
    alloc_from_reserve <= 1'b0;
    alloc_fail <= 1'b0;
    build_done <= 1'b0;

    // Track link reads in flight
    if (link_request && !link_write && !link_read_valid) begin
      reads_outstanding <= reads_outstanding + 2'd1;
    end else if (link_read_valid && !(link_request && !link_write)) begin
      reads_outstanding <= reads_outstanding - 2'd1;
    end

    // Count free words a cycle after the free
    freed_words <= free_accept ? 6'd1 << free_order : 6'd0;
    free_words <= free_words + 11'(freed_words) - (alloc_grant ? 11'd1 << granted_order : 11'd0);

    // Queue a free, shifting on a pop so that the head is always entry 0 and drives the flag test from flip-flops
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_pop) begin
        if (free_accept && queue_count == (QUEUE_BITS + 1)'(entry + 1)) begin
          queue_base[entry] <= free_base;
          queue_order[entry] <= free_order;
        end else if (entry < QUEUE_DEPTH - 1) begin
          queue_base[entry] <= queue_base[entry + 1];
          queue_order[entry] <= queue_order[entry + 1];
        end
      end else if (free_accept && queue_count == (QUEUE_BITS + 1)'(entry)) begin
        queue_base[entry] <= free_base;
        queue_order[entry] <= free_order;
      end
    end
    if (free_accept && !queue_pop) begin
      queue_count <= queue_count + (QUEUE_BITS + 1)'(1);
    end else if (!free_accept && queue_pop) begin
      queue_count <= queue_count - (QUEUE_BITS + 1)'(1);
    end

    // Grant from a ready register or the reserve. The rest of a ready block
    // is split into ready registers. The rest of the reserve is split only
    // when the request's old block is of order 5 and will refill the reserve,
    // and is otherwise held whole until the user's block comes back.
    if (grant_fire) begin
      alloc_grant <= 1'b1;
      alloc_from_reserve <= grant_reserve;
      alloc_base <= grant_block;
      granted_order <= alloc_order;
      if (grant_reserve) begin
        reserve_valid <= 1'b0;
        reserve_broken <= !alloc_old_refills;
        broken_region <= reserve_base[9:5];
      end
    end

    // Make the reserve whole again
    if (queue_absorb && queue_head_base[4:0] == 5'd0) begin
      reserve_valid <= 1'b1;
      reserve_base <= {broken_region, 5'd0};
      reserve_broken <= 1'b0;
    end
    if (fail_now) begin
      alloc_fail <= 1'b1;
    end

    // Load the next free
    if (queue_pop) begin
      work_base <= queue_head_base;
      work_order <= queue_head_order;
      work_select <= ORDERS'(1) << queue_head_order;
      work_evicted <= 1'b0;
    end

    case (state)
      IDLE: begin
        if (pop_active && pop_parked) begin
          park_valid <= park_valid & ~park_take;
        end else if (pop_active) begin
          for (int order = 0; order < ORDERS; order++) begin
            if (pop_hot[order]) begin
              head_base[order] <= head_next[order].base;
              head_valid[order] <= head_next[order].valid;
            end
          end
          list_order <= pop_order;
          return_to_decide <= 1'b0;
          if (pop_next.valid) begin
            state <= HEAD_READ;
          end
        end else if (queue_load) begin
          state <= DECIDE;
        end
      end

      DECIDE: begin
        // Hold a step that changes a ready register or the reserve while a grant does
        if (decide_ready_hit) begin
          if (!grant_fire) begin
            work_base <= decide_merged;
            work_order <= work_order + 3'd1;
            work_select <= work_select << 1;
          end
        end else if (decide_park_hit) begin
          park_valid <= park_valid & ~park_match;
          work_base <= decide_merged;
          work_order <= work_order + 3'd1;
          work_select <= work_select << 1;
        end else if (decide_park_new) begin
          for (int entry = 0; entry < PARK_DEPTH; entry++) begin
            if (park_slot[entry]) begin
              park_valid[entry] <= 1'b1;
              park_base[entry] <= work_base;
              park_order[entry] <= work_order;
            end
          end
          if (!decide_chain) begin
            state <= IDLE;
          end
        end else if (decide_park_swap) begin
          // Move the victim to its list and park the block in its place
          park_base[park_victim] <= work_base;
          park_order[park_victim] <= work_order;
          park_victim <= park_victim + PARK_BITS'(1);
          work_base <= park_base[park_victim];
          work_order <= park_order[park_victim];
          work_select <= ORDERS'(1) << park_order[park_victim];
          work_evicted <= 1'b1;
        end else if (decide_list_hit) begin
          work_base <= decide_merged;
          work_order <= work_order + 3'd1;
          work_select <= work_select << 1;
          list_order <= work_order;
          unlink_lane <= decide_buddy[1:0];
          unlink_head <= head_base[work_order];
          if (decide_head_hit) begin
            head_base[work_order] <= head_next[work_order].base;
            head_valid[work_order] <= head_next[work_order].valid;
            return_to_decide <= 1'b1;
            if (head_next[work_order].valid) begin
              state <= HEAD_READ;
            end
          end else begin
            state <= UNLINK_READ;
          end
        end else if (decide_push_read) begin
          state <= PUSH_READ;
        end else if (decide_place_reserve || decide_place_ready) begin
          if (!grant_fire) begin
            if (decide_place_reserve) begin
              reserve_valid <= 1'b1;
              reserve_base <= work_base;
            end
            state <= IDLE;
          end
        end else begin
          if (decide_place_empty) begin
            head_valid[work_order] <= 1'b1;
            head_base[work_order] <= work_base;
            head_next[work_order] <= NULL_LINK;
          end
          if (decide_push_row) begin
            head_base[work_order] <= work_base;
            head_next[work_order] <= make_link(head_base[work_order]);
          end
          if (!decide_chain) begin
            state <= IDLE;
          end
        end
      end

      PUSH_READ: begin
        if (link_read_valid) begin
          head_base[work_order] <= work_base;
          head_next[work_order] <= make_link(head_base[work_order]);
          state <= IDLE;
        end
      end

      UNLINK_READ: begin
        if (link_read_valid) begin
          unlink_next <= read_next;
          unlink_previous <= read_previous;
          unlink_previous_head <= read_previous_head;
          if (read_previous_head) begin
            head_next[list_order] <= read_next;
            state <= read_next.valid ? NEXT_READ : DECIDE;
          end else begin
            state <= NEXT_ISSUE;
          end
        end
      end

      NEXT_ISSUE: begin
        state <= PREVIOUS_READ;
      end

      PREVIOUS_READ: begin
        if (link_read_valid) begin
          state <= unlink_next.valid ? NEXT_READ : DECIDE;
        end
      end

      NEXT_READ: begin
        if (link_read_valid) begin
          state <= DECIDE;
        end
      end

      HEAD_READ: begin
        if (link_read_valid) begin
          head_next[list_order] <= lane_of(link_read_data, head_base[list_order][1:0]);
          state <= return_to_decide ? DECIDE : IDLE;
        end
      end

      default: begin
        state <= IDLE;
      end
    endcase

    // Write the list of order-5 blocks, one row a cycle
    if (building) begin
      if (build_index < build_count) begin
        build_index <= build_index + 6'd1;
      end else if (reads_outstanding == 2'd0) begin
        building <= 1'b0;
        build_done <= 1'b1;
      end
    end

    // Build the pool: block 0 is the reserve, block 1 the order-5 ready block, block 2 the list head
    if (build_start) begin
      building <= 1'b1;
      state <= IDLE;
      alloc_grant <= 1'b0;
      alloc_from_reserve <= 1'b0;
      alloc_fail <= 1'b0;
      queue_count <= '0;
      freed_words <= '0;
      free_words <= {build_blocks[5:0], 5'd0};
      head_valid <= '0;
      park_valid <= '0;
      reserve_valid <= build_blocks != 6'd0;
      reserve_base <= 10'd0;
      reserve_broken <= 1'b0;
      head_valid[MAX_ORDER] <= build_blocks > 6'd2;
      head_base[MAX_ORDER] <= 10'd64;
      head_next[MAX_ORDER] <= build_blocks > 6'd3 ? make_link(10'd96) : NULL_LINK;
      build_index <= 6'd3;
      build_count <= build_blocks;
    end

    if (reset) begin
      state <= IDLE;
      building <= 1'b0;
      alloc_grant <= 1'b0;
      alloc_from_reserve <= 1'b0;
      alloc_fail <= 1'b0;
      build_done <= 1'b0;
      reads_outstanding <= '0;
      free_words <= '0;
      freed_words <= '0;
      queue_count <= '0;
      head_valid <= '0;
      park_valid <= '0;
      park_victim <= '0;
      work_evicted <= 1'b0;
      reserve_valid <= 1'b0;
      reserve_broken <= 1'b0;
    end
  end

endmodule
