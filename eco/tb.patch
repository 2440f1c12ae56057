--- a/tb/cfg_master.sv
+++ b/tb/cfg_master.sv
@@ -55,6 +55,20 @@
       if (packet.response.size() != 1)
         bench_fail($sformatf("error response %08h carries %0d data words", head, packet.response.size() - 1));
     end
+    if (head == header(OP_REG_WRITE, RSP_DONE, 24'(REG_STATUS)) && packet.words.size() == 2
+        && packet.words[1][ST_PERMISSION])
+      board.permission_cleared(packet.accepted_cycle, int'(cycle));
+    if (packet.checked && sent == header(OP_REG_READ, 0, 24'(REG_STATUS)) && packet.expect_words.size() == 2) begin
+      bit value;
+      bit known;
+      board.permission_expected(packet.accepted_cycle, value, known);
+      packet.expect_words[1][ST_PERMISSION] = value;
+      packet.expect_mask[1][ST_PERMISSION] = known;
+      if (known)
+        permission_reads_judged++;
+      else
+        permission_reads_open++;
+    end
     if (packet.checked) begin
       if (packet.response.size() != packet.expect_words.size())
         bench_fail($sformatf("response to %08h has %0d words, expected %0d", sent, packet.response.size(),
--- a/tb/pcg_bench_pkg.sv
+++ b/tb/pcg_bench_pkg.sv
@@ -129,6 +129,10 @@
   int watch_queue = -1;
   bit watch_iommu;
 
+  // STATUS reads whose PERMISSION_FAULT bit was judged, and those left open
+  int permission_reads_judged;
+  int permission_reads_open;
+
   class pcg_board;
 
     pcg_model model;
@@ -207,6 +211,16 @@
     bit vpn_seen[bit [31:0]];
     bit vpn_translated[bit [31:0]];
 
+    // write permission faults, and the last clear of STATUS.PERMISSION_FAULT, which takes effect between the
+    // cycle its packet is taken and the cycle of its response
+    int permission_clear_from;
+    int permission_clear_to;
+    int permission_set_since;
+    bit permission_unsure;
+    int permission_last_offer;
+    int permission_faults;
+    int permission_kinds[8];
+
     // expected descriptors, cached per queue
     int cache_epoch;
     int cached_epoch[256];
@@ -265,6 +279,10 @@
       map_window = 0;
       map_switch = 0;
       must_miss = 0;
+      permission_faults = 0;
+      foreach (permission_kinds[k])
+        permission_kinds[k] = 0;
+      permission_restart();
     endfunction
 
     function longint key(int q, int index);
@@ -328,6 +346,66 @@
       iommu_warm.delete();
       must_miss = 1;
       cache_epoch++;
+      permission_restart();
+    endfunction
+
+    // permission faults
+
+    function void permission_restart();
+      permission_clear_from = int'(cycle);
+      permission_clear_to = int'(cycle);
+      permission_set_since = -1;
+      permission_unsure = 0;
+      permission_last_offer = -1;
+    endfunction
+
+    // a fault offered before the clear was accepted is cleared by it, one whose request reached the block after
+    // the clear's response sets the flag again, and any other may have been set on either side
+    function void permission_fault(int q, int index, int offer);
+      int reached;
+      reached = beat_cycle_of.exists(key(q, index)) ? beat_cycle_of[key(q, index)] : -1;
+      model.sticky[ST_PERMISSION] = 1'b1;
+      permission_faults++;
+      if (offer > permission_last_offer)
+        permission_last_offer = offer;
+      if (offer < permission_clear_from)
+        return;
+      if (reached > permission_clear_to) begin
+        if (permission_set_since < 0 || offer < permission_set_since)
+          permission_set_since = offer;
+      end else begin
+        permission_unsure = 1;
+      end
+    endfunction
+
+    function void permission_cleared(int accepted, int answered);
+      permission_clear_from = accepted;
+      permission_clear_to = answered;
+      permission_set_since = -1;
+      permission_unsure = permission_last_offer >= accepted;
+    endfunction
+
+    // a fetched request that will fault can set the flag at its lookup, before its descriptor is seen
+    function bit permission_in_flight();
+      foreach (live_list[i]) begin
+        int q;
+        q = live_list[i];
+        if (shadow_on[q])
+          for (int n = next_index[q]; n < fetch_high[q] && n < model.published[q]; n++)
+            if (model.request_status(q, n) == DESC_NO_WRITE)
+              return 1;
+      end
+      return 0;
+    endfunction
+
+    // the flag as a STATUS read whose packet was accepted in the given cycle must see it
+    function void permission_expected(int accepted, output bit value, output bit known);
+      value = 0;
+      known = 1;
+      if (permission_set_since >= 0 && permission_set_since < accepted)
+        value = 1;
+      else if (permission_unsure || permission_set_since >= 0 || permission_in_flight())
+        known = 0;
     endfunction
 
     function void sweep_started();
@@ -615,10 +693,14 @@
       if (must_miss && !vpn_seen.exists(vpn))
         bench_fail($sformatf("queue %0d request %0d translated without an IOMMU request after a sweep (page %08h)",
                              match, next_index[match] & 16'hffff, vpn));
-      if (data[511:504] == 8'd1)
+      if (data[511:504] == DESC_IOMMU_FAULT) begin
         model.sticky[ST_IOMMU_FAULT] = 1'b1;
-      else
+      end else begin
         vpn_translated[vpn] = 1;
+        permission_kinds[{request[RECEIVE_BIT], model.page_table[vpn].read_ok, model.page_table[vpn].write_ok}]++;
+      end
+      if (data[511:504] == DESC_NO_WRITE)
+        permission_fault(match, next_index[match], valid_cycle);
       if (shadow_on[match]) begin
         if (fetch_high[match] < next_index[match] + 1)
           bench_fail($sformatf("descriptor for queue %0d request %0d, which was not fetched", match,
--- a/tb/pcg_model.sv
+++ b/tb/pcg_model.sv
@@ -41,6 +41,14 @@
   localparam bit [3:0] RSP_BAD_LENGTH  = 4'd2;
   localparam bit [3:0] RSP_BAD_ADDRESS = 4'd3;
 
+  // direction flag of a work request, byte 13 bit 0 (1 = receive)
+  localparam int RECEIVE_BIT = 104;
+
+  // status byte of a descriptor
+  localparam bit [7:0] DESC_TRANSLATED  = 8'd0;
+  localparam bit [7:0] DESC_IOMMU_FAULT = 8'd1;
+  localparam bit [7:0] DESC_NO_WRITE    = 8'd2;
+
   function automatic bit [31:0] header(bit [3:0] opcode, bit [3:0] status, bit [23:0] address);
     return {opcode, status, address};
   endfunction
@@ -374,6 +382,23 @@
       return page_table[vpn].frame;
     endfunction
 
+    function bit page_write_ok(bit [31:0] vpn);
+      if (!page_table.exists(vpn))
+        return 0;
+      return page_table[vpn].write_ok;
+    endfunction
+
+    // an IOMMU fault wins over a missing write permission, and the read permission is never checked
+    function bit [7:0] request_status(int q, int index);
+      bit [255:0] request;
+      request = request_at(q, index);
+      if (page_fault(request[47:16]))
+        return DESC_IOMMU_FAULT;
+      if (request[RECEIVE_BIT] && !page_write_ok(request[47:16]))
+        return DESC_NO_WRITE;
+      return DESC_TRANSLATED;
+    endfunction
+
     // descriptor
 
     function bit [511:0] descriptor(int q, int index, bit old_template, bit old_map);
@@ -385,13 +410,11 @@
       bit [511:0] result;
       request = request_at(q, index);
       virtual_address = request[47:0];
-      if (page_fault(virtual_address[47:16])) begin
+      status = request_status(q, index);
+      if (status == DESC_IOMMU_FAULT)
         bus_address = '0;
-        status = 8'd1;
-      end else begin
+      else
         bus_address = {page_frame(virtual_address[47:16]), virtual_address[15:0]};
-        status = 8'd0;
-      end
       for (int i = 0; i < 63; i++) begin
         code = old_map ? old_byte_map[i] : byte_map[i];
         if (code == 0)
--- a/tb/pcg_tb.sv
+++ b/tb/pcg_tb.sv
@@ -306,6 +306,17 @@
     end
   end
 
+  // last IOMMU answer taken by the block
+  int iommu_answer_cycle;
+  int iommu_answer_tag;
+
+  always @(posedge clk) begin
+    if (core_released && iommu_rsp_valid && iommu_rsp_ready) begin
+      iommu_answer_cycle = int'(cycle);
+      iommu_answer_tag = int'(iommu_rsp_data[35:32]);
+    end
+  end
+
   // gpu: writes requests, then advances the producer index
   prng gpu_random;
   int  page_counter;
@@ -342,6 +353,20 @@
       model.publish(q, make_request(pool_vpn[q][gpu_random.below(pool_size[q])]));
   endfunction
 
+  function automatic bit [31:0] page_with(bit read_ok, bit write_ok, bit fault);
+    bit [31:0] vpn;
+    vpn = new_page(fault);
+    model.map_page(vpn, model.page_frame(vpn), read_ok, write_ok, fault);
+    return vpn;
+  endfunction
+
+  function automatic void publish_way(int q, bit [31:0] vpn, bit receive);
+    bit [255:0] request;
+    request = make_request(vpn);
+    request[RECEIVE_BIT] = receive;
+    model.publish(q, request);
+  endfunction
+
   function automatic int room(int q);
     int waiting;
     int space;
@@ -819,6 +844,9 @@
   int cycles_total;
 
   function automatic void end_test(string prefix);
+    figure({prefix, "permission_fault_descriptors"}, board.permission_faults);
+    figure({prefix, "permission_status_reads_judged"}, permission_reads_judged);
+    figure({prefix, "permission_status_reads_open"}, permission_reads_open);
     if (prefix != "")
       figure({prefix, "cycles"}, int'(cycle));
     cycles_total += int'(cycle);
@@ -2135,6 +2163,268 @@
     final_checks();
   endtask
 
+  // STATUS.PERMISSION_FAULT as read, judged here rather than by the model
+  task automatic flag_check(bit want, string when);
+    bit [31:0] value;
+    reg_read(REG_STATUS, value);
+    if (value[ST_PERMISSION] != want)
+      bench_fail($sformatf("STATUS.PERMISSION_FAULT reads %0b %s, expected %0b", value[ST_PERMISSION], when, want));
+  endtask
+
+  // a clear, and a read offered in the cycle after its last word
+  task automatic flag_clear(output cfg_packet write, output cfg_packet read);
+    model.register_write(REG_STATUS, 32'h8);
+    write = cfg_post_checked('{header(OP_REG_WRITE, 0, 24'(REG_STATUS)), 32'h8},
+                             '{header(OP_REG_WRITE, 0, 24'(REG_STATUS))}, '{32'hffff_ffff});
+    read = cfg_post('{header(OP_REG_READ, 0, 24'(REG_STATUS))});
+  endtask
+
+  task automatic flag_clear_check(string when);
+    cfg_packet write;
+    cfg_packet read;
+    flag_clear(write, read);
+    cfg_wait(read);
+    if (read.response.size() != 2)
+      bench_fail($sformatf("STATUS read after the clear %s answered with %0d words", when, read.response.size()));
+    else if (read.response[1][ST_PERMISSION])
+      bench_fail($sformatf("STATUS.PERMISSION_FAULT still set in the read right after the clear %s", when));
+  endtask
+
+  // acts just after the rising edge of the given cycle
+  task automatic act_at(int when);
+    do
+      @(posedge clk);
+    while (int'(cycle) < when);
+    #0.1;
+  endtask
+
+  function automatic void release_page(bit [31:0] page);
+    iommu_hold[page] = 0;
+    iommu_release_vpn(page);
+  endfunction
+
+  // a receive request misses on a page without write permission; its answer is released offset cycles after
+  // the clear is posted. A fault offered before the clear's packet was taken must be cleared, and one filled
+  // after the clear's response must set the flag.
+  task automatic meet_attempt(int q, int offset, output int release_cycle, output int answer, output int offer,
+                              output int clear_from, output int clear_to, output bit flag);
+    bit [31:0] page;
+    bit [31:0] value;
+    int start;
+    int tag;
+    int base;
+    int faults;
+    cfg_packet write;
+    cfg_packet read;
+    release_cycle = -1;
+    answer = -1;
+    offer = -1;
+    clear_from = -1;
+    clear_to = -1;
+    flag = 0;
+    page = page_with(1'b1, 1'b0, 1'b0);
+    iommu_hold[page] = 1;
+    faults = board.permission_faults;
+    publish_way(q, page, 1'b1);
+    start = int'(cycle);
+    while (iommu_open_tag(page, 0) < 0 && int'(cycle) - start < 600)
+      @(posedge clk);
+    tag = iommu_open_tag(page, 0);
+    if (tag < 0) begin
+      bench_fail($sformatf("no IOMMU request for the page of meet attempt %0d", offset));
+      release_page(page);
+      return;
+    end
+    wait_cycles(40);
+    base = int'(cycle) + 2 - (offset < 0 ? offset : 0);
+    if (offset < 0) begin
+      act_at(base + offset);
+      release_page(page);
+      release_cycle = int'(cycle);
+      act_at(base);
+      flag_clear(write, read);
+    end else begin
+      act_at(base);
+      flag_clear(write, read);
+      if (offset > 0)
+        act_at(base + offset);
+      release_page(page);
+      release_cycle = int'(cycle);
+    end
+    start = int'(cycle);
+    while (board.permission_faults == faults && int'(cycle) - start < 600)
+      @(posedge clk);
+    cfg_wait(read);
+    if (board.permission_faults == faults) begin
+      bench_fail($sformatf("no permission fault in meet attempt %0d", offset));
+      return;
+    end
+    if (iommu_answer_tag != tag)
+      bench_fail($sformatf("meet attempt %0d: last IOMMU answer has tag %0d, expected %0d", offset, iommu_answer_tag,
+                           tag));
+    answer = iommu_answer_cycle;
+    offer = board.permission_last_offer;
+    clear_from = write.accepted_cycle;
+    clear_to = write.done_cycle;
+    wait_cycles(10);
+    reg_read(REG_STATUS, value);
+    flag = value[ST_PERMISSION];
+    note($sformatf("meet attempt %0d: clear taken %0d, answered %0d; answer %0d, fault offered %0d; flag %0b", offset,
+                   clear_from, clear_to, answer, offer, flag));
+    if (answer > clear_to && !flag)
+      bench_fail($sformatf("meet attempt %0d: fault filled in cycle %0d after the clear's response in %0d, flag clear",
+                           offset, answer, clear_to));
+    if (offer < clear_from && flag)
+      bench_fail($sformatf("meet attempt %0d: fault offered in cycle %0d before the clear was taken in %0d, flag set",
+                           offset, offer, clear_from));
+    flag_clear_check($sformatf("after meet attempt %0d", offset));
+  endtask
+
+  // write permission in mid-traffic, a fill without it, IOMMU faults over it, and faults around a clear
+  task automatic test_permission();
+    int queues[$];
+    int q;
+    int faults_before;
+    int earlier;
+    int start;
+    int release_cycle;
+    int answer;
+    int offer;
+    int clear_from;
+    int clear_to;
+    int posted;
+    int first;
+    int last;
+    int attempts;
+    int set_count;
+    int undecided;
+    bit flag;
+    bit [31:0] page;
+    bit [31:0] fault_page;
+    bit [31:0] value;
+    queues = '{0, 1, 2, 3, 5, 8, 13, 21};
+    watchdog_cycles = 24000;
+    bring_up();
+    wait_sweep_done();
+    standard_registers(0, 8, 30, 15);
+
+    // every queue has one page of each pair of read and write permission
+    foreach (queues[i]) begin
+      queue_setup(queues[i], 7, 32, queue_start(), 0);
+      pool_size[queues[i]] = 4;
+      for (int k = 0; k < 4; k++)
+        pool_vpn[queues[i]][k] = page_with(k[1], k[0], 1'b0);
+    end
+    axi_latency_min = 20;
+    axi_latency_max = 40;
+    iommu_latency_min = 10;
+    iommu_latency_max = 30;
+    desc_ready_percent = 85;
+    set_active(queues, 1);
+    start_traffic(queues, 2, 12, 30);
+    wait_cycles(800);
+    status_check(0, 0, 1, 0);
+    reg_write(REG_STATUS, 32'h8);
+    wait_cycles(300);
+    status_check(0, 0, 1, 0);
+    wait_cycles(300);
+    gpu_on = 0;
+    wait_delivered(3000, "traffic");
+    desc_ready_percent = 100;
+    for (int k = 0; k < 8; k++)
+      if (board.permission_kinds[k] < 3)
+        bench_fail($sformatf("only %0d %s requests on pages with read %0b and write %0b", board.permission_kinds[k],
+                             k[2] ? "receive" : "send", k[1], k[0]));
+    figure("permission_faults_in_traffic", board.permission_faults);
+
+    // sticky, kept through a write of the other bits, cleared by writing 1
+    note("permission: sticky flag");
+    wait_cycles(20);
+    flag_check(1, "after traffic");
+    reg_write(REG_STATUS, 32'h74);
+    flag_check(1, "after a write of 1 to the other sticky bits");
+    flag_clear_check("after traffic");
+    flag_check(0, "after the clear");
+
+    // a miss on a page without write permission, with requests parked behind it
+    note("permission: fill without write permission");
+    q = 3;
+    page = page_with(1'b1, 1'b0, 1'b0);
+    iommu_hold[page] = 1;
+    faults_before = board.permission_faults;
+    earlier = board.delivered[q];
+    publish_way(q, page, 1'b1);
+    publish_way(q, page, 1'b0);
+    publish_way(q, pool_vpn[q][1], 1'b1);
+    publish_way(q, pool_vpn[q][2], 1'b1);
+    publish_way(q, page, 1'b1);
+    publish_way(q, pool_vpn[q][0], 1'b0);
+    start = int'(cycle);
+    while (iommu_open_tag(page, 0) < 0 && int'(cycle) - start < 600)
+      @(posedge clk);
+    if (iommu_open_tag(page, 0) < 0)
+      bench_fail("no IOMMU request for the page without write permission");
+    wait_cycles(100);
+    if (board.delivered[q] != earlier)
+      bench_fail("a descriptor left while the first request of its queue waited for the IOMMU");
+    flag_check(0, "while a miss without write permission waits");
+    release_page(page);
+    wait_queues_delivered('{q}, 1000, "fill without write permission");
+    if (board.permission_faults - faults_before != 3)
+      bench_fail($sformatf("%0d permission faults after the fill, expected 3", board.permission_faults - faults_before));
+    flag_check(1, "after the fill");
+    flag_clear_check("after the fill");
+
+    // an IOMMU fault wins whatever the permission bits
+    note("permission: IOMMU faults");
+    fault_page = page_with(1'b1, 1'b0, 1'b1);
+    page = page_with(1'b0, 1'b1, 1'b1);
+    publish_way(q, fault_page, 1'b1);
+    publish_way(q, page, 1'b1);
+    publish_way(q, fault_page, 1'b0);
+    publish_way(q, fault_page, 1'b1);
+    wait_queues_delivered('{q}, 1000, "IOMMU faults");
+    reg_read(REG_STATUS, value);
+    if (!value[ST_IOMMU_FAULT] || value[ST_PERMISSION])
+      bench_fail($sformatf("STATUS reads %02h after IOMMU faults on pages without write permission", value));
+    reg_write(REG_STATUS, 32'h4);
+
+    // faults around a clear: a first attempt well after it sets the span of the sweep
+    note("permission: faults around a clear");
+    meet_attempt(q, 40, release_cycle, answer, offer, clear_from, clear_to, flag);
+    posted = release_cycle - 40;
+    first = (clear_from - posted) - (offer - answer) - 2 - (answer - release_cycle);
+    last = (clear_to - posted) + 2 - (answer - release_cycle);
+    figure("permission_answer_to_offer_cycles", offer - answer);
+    figure("permission_clear_packet_cycles", clear_to - clear_from);
+    attempts = 0;
+    set_count = 0;
+    undecided = 0;
+    for (int offset = first; offset <= last && attempts < 24; offset++) begin
+      meet_attempt(q, offset, release_cycle, answer, offer, clear_from, clear_to, flag);
+      attempts++;
+      if (flag)
+        set_count++;
+      if (answer <= clear_to && offer >= clear_from)
+        undecided++;
+    end
+    figure("permission_meet_attempts", attempts);
+    figure("permission_meet_flag_set", set_count);
+    figure("permission_meet_undecided", undecided);
+    if (set_count == 0 || set_count == attempts)
+      bench_fail($sformatf("the faults never straddled the clear (%0d of %0d attempts left the flag set)", set_count,
+                           attempts));
+
+    // traffic again, with a clear in its midst
+    note("permission: traffic with a clear");
+    start_traffic(queues, 2, 12, 30);
+    wait_cycles(400);
+    reg_write(REG_STATUS, 32'h8);
+    wait_cycles(400);
+    status_check(0, 0, 1, 0);
+    final_checks();
+  endtask
+
   // rings on multiples of 64 that are not multiples of 4 KB, each fetch index set some requests short of the
   // first 4 KB boundary of its ring's bus addresses
   task automatic boundary_phase(bit [31:0] base_high, bit [31:0] base_low, int shift, int queues[$], int logs[$],
@@ -2366,6 +2656,10 @@
     iommu_last_tag = 0;
     iommu_last_vpn = 0;
     iommu_last_cycle = 0;
+    iommu_answer_cycle = -1;
+    iommu_answer_tag = -1;
+    permission_reads_judged = 0;
+    permission_reads_open = 0;
     model = new(64'h5ada_c481);
     board = new(model);
     gpu_random = new(64'h6b0_0001);
@@ -2420,6 +2714,7 @@
       "sweep":          test_sweep();
       "restart":        test_restart();
       "config":         test_config();
+      "permission":     test_permission();
       "fetch_boundary": test_fetch_boundary();
       "packed_rings":   test_packed_rings();
       "poll_interval":  test_poll_interval();
