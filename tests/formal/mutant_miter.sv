// Miter of the buddy allocator and its mutant

module mutant_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        alloc_valid,
  input  logic [2:0]  alloc_order,
  input  logic        alloc_reserve_ok,
  input  logic        alloc_old_refills,
  input  logic        frees_expected,
  input  logic        free_valid,
  input  logic [9:0]  free_base,
  input  logic [2:0]  free_order,
  input  logic        build_start,
  input  logic [5:0]  build_blocks
);

  // Outputs of the original and the mutant
  logic        grant_a, grant_b;
  logic [9:0]  base_a, base_b;
  logic [2:0]  grant_order_a, grant_order_b;
  logic        from_reserve_a, from_reserve_b;
  logic        fail_a, fail_b;
  logic        free_ready_a, free_ready_b;
  logic        build_done_a, build_done_b;
  logic        link_request_a, link_request_b;
  logic        link_write_a, link_write_b;
  logic [7:0]  link_address_a, link_address_b;
  logic [63:0] link_write_data_a, link_write_data_b;
  logic [10:0] free_words_a, free_words_b;
  logic        link_access_a, link_access_b;
  logic        busy_a, busy_b;
  logic        link_read_valid;
  logic [63:0] link_read_data;

  buddy_allocator original (
    .clk, .reset, .scan_en(1'b0),
    .alloc_valid, .alloc_order, .alloc_reserve_ok, .alloc_old_refills,
    .alloc_grant(grant_a), .alloc_base(base_a), .alloc_grant_order(grant_order_a),
    .alloc_from_reserve(from_reserve_a), .alloc_fail(fail_a), .frees_expected,
    .free_valid, .free_base, .free_order, .free_ready(free_ready_a),
    .build_start, .build_blocks, .build_done(build_done_a),
    .link_request(link_request_a), .link_write(link_write_a), .link_address(link_address_a),
    .link_write_data(link_write_data_a), .link_read_valid, .link_read_data,
    .free_words(free_words_a), .link_access(link_access_a), .busy(busy_a)
  );

  buddy_allocator_mutant mutant (
    .clk, .reset, .scan_en(1'b0),
    .alloc_valid, .alloc_order, .alloc_reserve_ok, .alloc_old_refills,
    .alloc_grant(grant_b), .alloc_base(base_b), .alloc_grant_order(grant_order_b),
    .alloc_from_reserve(from_reserve_b), .alloc_fail(fail_b), .frees_expected,
    .free_valid, .free_base, .free_order, .free_ready(free_ready_b),
    .build_start, .build_blocks, .build_done(build_done_b),
    .link_request(link_request_b), .link_write(link_write_b), .link_address(link_address_b),
    .link_write_data(link_write_data_b), .link_read_valid, .link_read_data,
    .free_words(free_words_b), .link_access(link_access_b), .busy(busy_b)
  );

  // Both read the one link RAM, which the original drives
  link_ram links (
    .clk, .reset, .scan_en(1'b0),
    .request(link_request_a), .write(link_write_a), .address(link_address_a),
    .write_data(link_write_data_a), .read_valid(link_read_valid), .read_data(link_read_data)
  );

  // Start both from reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Track the words that are granted and not yet freed
  logic [1023:0] allocated = '0;
  logic [63:0]   grant_size;
  logic [1023:0] grant_mask;
  logic [63:0]   free_size;
  logic [1023:0] free_mask;
  logic          free_accept;

  assign grant_size = (64'd1 << (7'd1 << grant_order_a)) - 64'd1;
  assign grant_mask = {960'd0, grant_size} << base_a;
  assign free_size = (64'd1 << (7'd1 << free_order)) - 64'd1;
  assign free_mask = {960'd0, free_size} << free_base;
  assign free_accept = free_valid && free_ready_a;

  always_ff @(posedge clk) begin
    if (reset || build_start) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated | (grant_a ? grant_mask : '0)) & ~(free_accept ? free_mask : '0);
    end
  end

  // Legal use
  always_comb begin
    assume (!first_cycle || reset);

    // Requests and frees name orders 0 to 5, a free an aligned block
    assume (!alloc_valid || alloc_order <= 3'd5);
    assume (!free_valid || (free_order <= 3'd5 && (free_base & ((10'd1 << free_order) - 10'd1)) == 10'd0));

    // A free names words that were granted and are not yet freed
    if (!reset && free_accept) begin
      assume ((allocated & free_mask) == free_mask);
    end

    // Initialization starts only while the allocator is idle and no update is in progress
    if (build_start) begin
      assume (!busy_a && !alloc_valid && !free_valid);
      assume (build_blocks >= 6'd2 && build_blocks <= 6'd32);
    end
  end

  // Equal outputs
  always_comb begin
    assert (grant_a == grant_b);
    assert (base_a == base_b);
    assert (grant_order_a == grant_order_b);
    assert (from_reserve_a == from_reserve_b);
    assert (fail_a == fail_b);
    assert (free_ready_a == free_ready_b);
    assert (build_done_a == build_done_b);
    assert (link_request_a == link_request_b);
    assert (link_write_a == link_write_b);
    assert (link_address_a == link_address_b);
    assert (link_write_data_a == link_write_data_b);
    assert (free_words_a == free_words_b);
    assert (link_access_a == link_access_b);
    assert (busy_a == busy_b);
  end

`ifdef LEMMAS
  `include "mutant_lemmas.svh"
`endif

endmodule
