# ======================================================================
# b0_tests.patch
# Stepping B0 testbench and reference model changes
# ======================================================================

--- a/design.json
+++ b/design.json
@@ -75,7 +75,9 @@
       "+test=responses",
       "+test=passes +verilator+rand+reset+2 +verilator+seed+1",
       "+test=pass_end",
-      "+test=bank_conflict"
+      "+test=bank_conflict",
+      "+test=issue_rule",
+      "+test=error_flag"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/murphi/messages.m
+++ b/model/murphi/messages.m
@@ -127,7 +127,20 @@
     if FAULT = 4 then
       return !(slot_open[1-s] & slot_surface[1-s] = slot_surface[s]);
     end;
-    return !(slot_open[1-s] & older_slot = 1-s & slot_surface[1-s] = slot_surface[s]);
+
+    -- Hold removed or released early
+    if FAULT = 12 then
+      return true;
+    end;
+    if FAULT = 13 | FAULT = 14 then
+      return !(slot_open[1-s] & older_slot = 1-s & slot_surface[1-s] = slot_surface[s]
+               & !(pass_end != PE_IDLE & pass_end_slot = 1-s
+                   & (FAULT = 13 | pass_end = PE_FENCE_WAIT)));
+    end;
+
+    -- The hold ends with the older fence's response, ahead of the clear
+    return !(slot_open[1-s] & older_slot = 1-s & slot_surface[1-s] = slot_surface[s]
+             & !(pass_end = PE_FENCE_WAIT & pass_end_slot = 1-s & fence_acked));
   end;
   return true;
 end;
@@ -217,6 +230,17 @@
   return n;
 end;
 
+-- Some tile of slot s has left its list
+function any_tile_read(s : slot_t) : boolean;
+begin
+  return exists k : 0..STAGING-1 do
+           k < request_count & request_queue[k].slot = s
+           | k < done_count & done_queue[k].slot = s
+         end
+       | exists i : id_t do id_state[i].owner = TILE & id_state[i].tile.slot = s end
+       | exists p : pos_t do bitmap[s][p] end;
+end;
+
 -- ----------------------------------------------------------------------
 -- Command link
 -- ----------------------------------------------------------------------
@@ -736,6 +760,13 @@
     end
   end;
 
+-- B0 hold
+invariant "younger pass held until the older fence's response"
+  STEPPING_B0 & slot_open[0] & slot_open[1]
+  & slot_surface[0] = slot_surface[1]
+  & !(pass_end = PE_FENCE_WAIT & pass_end_slot = older_slot & fence_acked)
+    -> !any_tile_read(1-older_slot);
+
 -- Progress
 liveness "every pass is fenced"
   fences_acked = PASSES;
--- a/model/oilbird_model.py
+++ b/model/oilbird_model.py
@@ -731,3 +731,78 @@
         if next_write.get((p, None), 0) != len(completion):
             faults.append("pass %d completion writes missing" % p)
     return faults
+
+
+# ======================================================================
+# Stepping B0
+# ======================================================================
+
+STEPPINGS       = ("A0", "B0")
+STAGING_SLOTS   = 14
+STAGING_NEEDED  = {"A0": 1, "B0": 2}
+
+RESPONSE_OKAY   = 0
+RESPONSE_EXOKAY = 1
+RESPONSE_SLVERR = 2
+RESPONSE_DECERR = 3
+
+
+def staging_held(stepping):
+    """Most tiles between crossbar request and descriptor read at a time."""
+    return STAGING_SLOTS - STAGING_NEEDED[stepping] + 1
+
+
+def may_issue(stepping, pass_, older, staging_free):
+    """Whether a tile of pass_ may be requested from the crossbar.
+
+    older is the other open pass when it was opened first and its fence has
+    not been acknowledged, else None. Only that pass holds pass_, and only
+    when their 4-bit surface IDs are equal.
+    """
+    if not pass_.setup_complete():
+        return False
+    if staging_free < STAGING_NEEDED[stepping]:
+        return False
+    if stepping == "B0" and older is not None and older is not pass_:
+        return older.surface_id != pass_.surface_id
+    return True
+
+
+def write_error(response):
+    return response in (RESPONSE_SLVERR, RESPONSE_DECERR)
+
+
+class FenceFlags:
+    """Write error flag of each pass slot.
+
+    A response counts for the slot of the pass that holds its ID. The
+    fence's own response comes after the record has left, so it counts for
+    nothing. A0 never sets the flag.
+    """
+
+    def __init__(self, stepping):
+        if stepping not in STEPPINGS:
+            raise ValueError("unknown stepping %s" % stepping)
+        self.stepping = stepping
+        self.error = [False, False]
+
+    def gpu_reset(self):
+        self.error = [False, False]
+
+    def free(self, slot):
+        self.error[slot] = False
+
+    def response(self, slot, response, fence=False):
+        if self.stepping == "B0" and write_error(response) and not fence:
+            self.error[slot] = True
+
+    def flags(self, slot):
+        return FLAG_WRITE_ERROR if self.error[slot] else 0
+
+
+def pass_flags(stepping, responses):
+    """Fence flags of a pass from the responses to its tile and bitmap writes."""
+    flags = FenceFlags(stepping)
+    for response in responses:
+        flags.response(0, response)
+    return flags.flags(0)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -453,6 +453,80 @@
 
 
 # ======================================================================
+# Stepping B0
+# ======================================================================
+
+def test_staging_held():
+    assert m.staging_held("A0") == 14
+    assert m.staging_held("B0") == 13
+
+
+def test_issue_rule_steppings():
+    decoder = m.CommandDecoder()
+    for word in m.pass_packets(3, 0x40000, 0x40, 0x1000, 0x60, 0, [(0, 1, 1)]):
+        decoder.offer(word)
+    for word in m.pass_packets(3, 0x80000, 0x80, 0x2000, 0x80, 0, [(1, 2, 1)]):
+        decoder.offer(word)
+    older, younger = decoder.order
+
+    assert m.may_issue("A0", younger, older, 1)
+    assert not m.may_issue("A0", younger, None, 0)
+    assert not m.may_issue("B0", older, None, 1)
+    assert m.may_issue("B0", older, None, 2)
+
+    # Only the older pass holds the younger, and only on its own surface ID
+    assert not m.may_issue("B0", younger, older, m.STAGING_SLOTS)
+    assert m.may_issue("B0", older, older, m.STAGING_SLOTS)
+    assert m.may_issue("B0", younger, None, 2)
+    younger.surface_id = 4
+    assert m.may_issue("B0", younger, older, 2)
+
+    # The surface base plays no part
+    younger.surface_id = 3
+    younger.surface_base = older.surface_base
+    assert not m.may_issue("B0", younger, older, 2)
+
+
+def test_fence_flag_per_slot():
+    flags = m.FenceFlags("B0")
+    flags.response(1, m.RESPONSE_SLVERR)
+    assert (flags.flags(0), flags.flags(1)) == (0, m.FLAG_WRITE_ERROR)
+    flags.response(0, m.RESPONSE_OKAY)
+    flags.response(0, m.RESPONSE_EXOKAY)
+    assert flags.flags(0) == 0
+    flags.response(0, m.RESPONSE_DECERR, fence=True)
+    assert flags.flags(0) == 0
+    flags.response(0, m.RESPONSE_DECERR)
+    flags.response(0, m.RESPONSE_OKAY)
+    assert flags.flags(0) == m.FLAG_WRITE_ERROR
+
+    flags.free(1)
+    assert (flags.flags(0), flags.flags(1)) == (m.FLAG_WRITE_ERROR, 0)
+    flags.gpu_reset()
+    assert (flags.flags(0), flags.flags(1)) == (0, 0)
+
+    a0 = m.FenceFlags("A0")
+    a0.response(0, m.RESPONSE_SLVERR)
+    assert a0.flags(0) == 0
+
+
+def test_fence_flag_in_record():
+    assert m.pass_flags("B0", [m.RESPONSE_OKAY] * 20) == 0
+    assert m.pass_flags("B0", [m.RESPONSE_EXOKAY] * 3) == 0
+    assert m.pass_flags("B0", [m.RESPONSE_OKAY, m.RESPONSE_SLVERR, m.RESPONSE_OKAY]) == m.FLAG_WRITE_ERROR
+    assert m.pass_flags("B0", [m.RESPONSE_DECERR]) == m.FLAG_WRITE_ERROR
+    assert m.pass_flags("A0", [m.RESPONSE_DECERR]) == 0
+
+    packets = m.pass_packets(4, 0, 0x40, 0x1000, 0x60, 99, [(0, 1, 1)])
+    (only,), _ = m.run_packets(packets)
+    flags = m.pass_flags("B0", [m.RESPONSE_OKAY, m.RESPONSE_SLVERR] + [m.RESPONSE_OKAY] * 8)
+    _, completion = m.pass_writes(only, tile_source, flags=flags)
+    word = completion[8].beats[0]
+    assert m.fence_fields(word)["flags"] == 1
+    assert (word >> 160) & 1 == 1 and word >> 161 == 0
+
+
+# ======================================================================
 # Committed cases
 # ======================================================================
 
--- a/tb/axi_write_slave.sv
+++ b/tb/axi_write_slave.sv
@@ -132,8 +132,11 @@
       // Address and data
       if (axi_awvalid && axi_awready)
         aw_queue.push_back('{axi_awid, axi_awaddr, axi_awlen});
-      if (axi_wvalid && axi_wready)
+      if (axi_wvalid && axi_wready) begin
         w_queue.push_back(axi_wdata);
+        if (w_beat_budget > 0)
+          w_beat_budget--;
+      end
 
       // Bursts that have their address and every beat
       while (aw_queue.size() > 0 && w_queue.size() > 0) begin
@@ -190,6 +193,11 @@
             response = 2'b00;
             if (chance(state, b_error_pct))
               response = chance(state, 50) ? 2'b10 : 2'b11;
+            if (planned_response.exists(responses[id][0].order)) begin
+              response = planned_response[responses[id][0].order];
+              planned_response.delete(responses[id][0].order);
+              planned_sent++;
+            end
             b_valid   <= 1'b1;
             axi_bid   <= 6'(id);
             axi_bresp <= response;
@@ -224,6 +232,8 @@
     end
     if (inject_b_queue.size() > 0 || b_injected || aw_hold)
       aw_ready = 1'b0;
+    if (w_beat_budget == 0)
+      w_ready = 1'b0;
     axi_wready  <= w_ready;
     axi_awready <= aw_ready;
   end
--- a/tb/oilbird_rsv_tb.sv
+++ b/tb/oilbird_rsv_tb.sv
@@ -250,6 +250,7 @@
   logic [39:0]     building_base  = '0;
   bit              noisy          = 0;
   int              mix [4]        = '{25, 25, 25, 25};
+  int              surface_forced = -1;
 
   localparam logic [3:0] FILLERS [8] = '{4'h0, 4'h7, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
 
@@ -283,6 +284,8 @@
     fence      = 40'h10_0000_0000 + 40'(number) * 40'h1000 + {35'(random_range(scenario_state, 0, 63)), 5'd0};
     value      = {next_random(scenario_state), next_random(scenario_state)};
     surface_id = 4'(next_random(scenario_state));
+    if (surface_forced >= 0)
+      surface_id = 4'(surface_forced);
     building_base = surface;
 
     // Ignored bits and the low address bits that the decoder rounds off
@@ -368,6 +371,28 @@
     end_pass();
   endfunction
 
+  // Cores of the mask take the tiles in turn, so that each has one
+  function automatic void dealt_pass(int tiles, logic [7:0] core_mask, int surface_id);
+    int core;
+    surface_forced = surface_id;
+    begin_pass();
+    surface_forced = -1;
+    new_walk();
+    core = 0;
+    for (int added = 0; added < tiles; added++) begin
+      int index;
+      while (!core_mask[core])
+        core = (core + 1) % CORES;
+      do begin
+        index = (walk_start + walk_step * walk_stride) % 32768;
+        walk_step++;
+      end while (index < 128);
+      add_tile(core, index % 128, index / 128, pick_content());
+      core = (core + 1) % CORES;
+    end
+    end_pass();
+  endfunction
+
   // ====================================================================
   // Waits
   // ====================================================================
@@ -476,6 +501,7 @@
     $display("workload: %0d tiles in 4 passes, raw fields %0d of %0d (%0.1f%%)", tile_done_cycle.size(),
              raw_fields, total_fields, 100.0 * real'(raw_fields) / real'(total_fields));
     $display("FIGURE tile_cycles %0.2f", cycles_per_tile);
+    $display("workload: %0d passes held behind the pass before them on their surface", count_surface_held);
   endtask
 
   task automatic run_backpressure();
@@ -634,9 +660,9 @@
     $display("responses held: %0d IDs in use, %0d tiles between request and last write", ids_in_use, tiles_in_flight_max);
     if (ids_in_use != AXI_IDS)
       bench_error($sformatf("ID pool: %0d IDs in use with every response held, expected %0d", ids_in_use, AXI_IDS));
-    if (tiles_in_flight_max < STAGING_SLOTS)
+    if (tiles_in_flight_max < STAGING_HELD)
       bench_error($sformatf("staging full: at most %0d tiles between request and last write, expected %0d",
-                            tiles_in_flight_max, STAGING_SLOTS));
+                            tiles_in_flight_max, STAGING_HELD));
     b_delay_min = 1;
     b_delay_max = 3;
     b_same_id_first = 1;
@@ -807,6 +833,248 @@
   endtask
 
   // ====================================================================
+  // Stepping B0
+  // ====================================================================
+
+  task automatic wait_requests_quiet(int cycles);
+    int quiet;
+    int last_count;
+    quiet = 0;
+    last_count = tiles_requested;
+    while (quiet < cycles) begin
+      @(posedge gpu_clk);
+      quiet = (tiles_requested == last_count) ? quiet + 1 : 0;
+      last_count = tiles_requested;
+    end
+  endtask
+
+  task automatic wait_passes_done(int count, string what);
+    longint start;
+    start = cycle;
+    while (passes_done < count && cycle - start < STALL_LIMIT)
+      @(posedge gpu_clk);
+    if (passes_done < count)
+      bench_error($sformatf("%s: %0d of %0d passes fenced after %0d cycles", what, passes_done, count, STALL_LIMIT));
+  endtask
+
+  function automatic void plan_response(int kind, int nth, logic [1:0] response);
+    response_plans.push_back('{building_base, kind, nth, response});
+  endfunction
+
+  function automatic void expect_flags(logic [39:0] base, logic [31:0] flags, string what);
+    if (!fence_flags_seen.exists(longint'(base)))
+      bench_error($sformatf("%s: no fence seen for the pass at %h", what, base));
+    else if (fence_flags_seen[longint'(base)] != flags)
+      bench_error($sformatf("%s: fence flags %h, expected %h", what, fence_flags_seen[longint'(base)], flags));
+  endfunction
+
+  // A pass held on one surface. Its release is checked by the scoreboard,
+  // which times it exactly when every core has a tile of it waiting.
+  task automatic held_pair(int older_tiles, logic [7:0] older_cores, int younger_tiles, string what);
+    int held;
+    int exact;
+    int done;
+    held = count_surface_held;
+    exact = count_release_exact;
+    done = passes_done;
+    dealt_pass(older_tiles, older_cores, 3);
+    dealt_pass(younger_tiles, 8'hFF, 3);
+    wait_passes_done(done + 1, what);
+    wait_drained();
+    $display("%s: first younger request at edge %0d after the older fence's response", what, release_edge_last);
+    if (count_surface_held == held)
+      bench_error($sformatf("%s: no younger tile was waiting when the older fence was acknowledged", what));
+    if (count_release_exact == exact)
+      bench_error($sformatf("%s: release not timed at edge %0d", what, RELEASE_EDGE));
+  endtask
+
+  task automatic free_pair(int older_tiles, logic [7:0] older_cores, logic [7:0] younger_cores, string what);
+    int early;
+    early = count_younger_early;
+    dealt_pass(older_tiles, older_cores, 6);
+    dealt_pass(30, younger_cores, 9);
+    wait_drained();
+    $display("%s: %0d younger requests while the older pass was open", what, count_younger_early - early);
+    if (count_younger_early == early)
+      bench_error($sformatf("%s: no younger tile was requested before the older fence's response", what));
+  endtask
+
+  // Raw tiles behind a W hold take all staging slots but one. The 33 W
+  // beats of one tile free the slot that lets exactly one more read go.
+  task automatic staging_rule();
+    int mark;
+    int written;
+    mix = '{0, 0, 0, 100};
+    mark = tiles_requested;
+    written = tiles_written;
+    w_ready_pct = 0;
+    random_pass(20, 8'hFF);
+    wait_requests_quiet(400);
+    $display("B0 staging: %0d reads with W held", tiles_requested - mark);
+    if (tiles_requested - mark != STAGING_HELD)
+      bench_error($sformatf("B0 issue rule: %0d reads with W held and one staging slot free, expected %0d",
+                            tiles_requested - mark, STAGING_HELD));
+    w_beat_budget = 33;
+    w_ready_pct = 100;
+    while (w_beat_budget > 0)
+      @(posedge gpu_clk);
+    wait_requests_quiet(400);
+    $display("B0 staging: %0d reads after one tile left", tiles_requested - mark);
+    if (tiles_written != written + 1)
+      bench_error($sformatf("B0 staging: %0d tiles written by 33 W beats, expected 1", tiles_written - written));
+    if (tiles_requested - mark != STAGING_HELD + 1)
+      bench_error($sformatf("B0 issue rule: %0d reads after one tile left staging, expected %0d",
+                            tiles_requested - mark, STAGING_HELD + 1));
+    w_beat_budget = -1;
+    wait_drained();
+  endtask
+
+  // Issue rule. The R5 pairs put the older pass on core 0 alone, so that
+  // cores 1 to 7 start with its end marker and then hold younger tiles at
+  // their heads while core 0 still has older ones.
+  task automatic run_issue_rule();
+    int passing;
+    staging_rule();
+    mix = '{30, 40, 20, 10};
+
+    passing = count_older_past_younger;
+    held_pair(24, 8'h01, 24, "R5 B0 one surface, older pass on core 0");
+    if (count_older_past_younger == passing)
+      bench_error("R5 B0 one surface: no older tile was requested while a younger one waited at a list head");
+    free_pair(24, 8'h01, 8'hFE, "R5 B0 two surfaces, older pass on core 0");
+
+    // Ignored bits of SETUP_SURFACE differ within the held pair
+    noisy = 1;
+    held_pair(30, 8'hFF, 30, "B0 one surface");
+    noisy = 0;
+    free_pair(30, 8'hFF, 8'hFF, "B0 two surfaces");
+  endtask
+
+  // Write error flag. Errors on lone passes and then in mid-traffic, each
+  // pass followed by a clean one, with the other slot's pass left clean.
+  task automatic run_error_flag();
+    logic [39:0] bases [$];
+    int          sent;
+    int          taken;
+    int          in_older;
+    int          in_younger;
+    mix = '{60, 30, 10, 0};
+    sent = planned_sent;
+
+    // Lone passes, each followed by a clean pass in the same slot
+    random_pass(1, 8'hFF);
+    plan_response(WRITE_PAYLOAD, 1, RESP_SLVERR);
+    bases.push_back(building_base);
+    wait_drained();
+    random_pass(1, 8'hFF);
+    bases.push_back(building_base);
+    wait_drained();
+    random_pass(1, 8'hFF);
+    plan_response(WRITE_BITMAP, 8, RESP_DECERR);
+    bases.push_back(building_base);
+    wait_drained();
+    random_pass(1, 8'hFF);
+    bases.push_back(building_base);
+    wait_drained();
+    random_pass(1, 8'hFF);
+    plan_response(WRITE_PAYLOAD, 1, RESP_EXOKAY);
+    plan_response(WRITE_DESCRIPTOR, 1, RESP_EXOKAY);
+    plan_response(WRITE_BITMAP, 8, RESP_EXOKAY);
+    bases.push_back(building_base);
+    wait_drained();
+    random_pass(1, 8'hFF);
+    plan_response(WRITE_FENCE, 1, RESP_SLVERR);
+    bases.push_back(building_base);
+    wait_drained();
+    random_pass(1, 8'hFF);
+    bases.push_back(building_base);
+    wait_drained();
+
+    // A ref_clk reset between the error and the fence
+    random_pass(20, 8'hFF);
+    plan_response(WRITE_PAYLOAD, 1, RESP_DECERR);
+    bases.push_back(building_base);
+    taken = count_error_taken;
+    while (count_error_taken == taken)
+      @(posedge gpu_clk);
+    ref_reset(2.0 * ref_period, 0.0);
+    wait_drained();
+    expect_flags(bases[0], 32'h1, "B0 fence flag, SLVERR on the payload of a lone tile");
+    expect_flags(bases[1], 32'h0, "B0 fence flag, pass after a SLVERR");
+    expect_flags(bases[2], 32'h1, "B0 fence flag, DECERR on the last bitmap burst of a lone pass");
+    expect_flags(bases[3], 32'h0, "B0 fence flag, pass after a DECERR");
+    expect_flags(bases[4], 32'h0, "B0 fence flag, EXOKAY on payload, descriptor and bitmap");
+    expect_flags(bases[5], 32'h0, "B0 fence flag, SLVERR on the fence write itself");
+    expect_flags(bases[6], 32'h0, "B0 fence flag, pass after a SLVERR on the fence write");
+    expect_flags(bases[7], 32'h1, "B0 fence flag, DECERR and then a ref_clk reset");
+
+    // Mid-traffic on alternate surfaces, so that both slots stay open
+    bases.delete();
+    in_older = count_error_in_older;
+    in_younger = count_error_in_younger;
+    mix = '{30, 40, 20, 10};
+    for (int pass = 0; pass < 5; pass++) begin
+      surface_forced = 1 + pass % 2;
+      random_pass(30, 8'hFF);
+      bases.push_back(building_base);
+      case (pass)
+        1: plan_response(WRITE_PAYLOAD, 1, RESP_SLVERR);
+        2: plan_response(WRITE_BITMAP, 3, RESP_DECERR);
+        4: plan_response(WRITE_DESCRIPTOR, 5, RESP_DECERR);
+        default: ;
+      endcase
+    end
+    surface_forced = -1;
+    wait_drained();
+    expect_flags(bases[0], 32'h0, "B0 fence flag, older pass beside a SLVERR in the younger slot");
+    expect_flags(bases[1], 32'h1, "B0 fence flag, SLVERR on a payload write in mid-traffic");
+    expect_flags(bases[2], 32'h1, "B0 fence flag, DECERR on a bitmap burst in mid-traffic");
+    expect_flags(bases[3], 32'h0, "B0 fence flag, younger pass beside a DECERR in the older slot");
+    expect_flags(bases[4], 32'h1, "B0 fence flag, DECERR on a descriptor write in mid-traffic");
+    $display("B0 error responses with both slots open: %0d to the older pass, %0d to the younger",
+             count_error_in_older - in_older, count_error_in_younger - in_younger);
+    if (count_error_in_older == in_older || count_error_in_younger == in_younger)
+      bench_error("B0 fence flag: no error response met an open pass in the other slot");
+    if (planned_sent - sent != 10)
+      bench_error($sformatf("B0 fence flag: %0d of 10 planned responses sent", planned_sent - sent));
+
+    reset_flag();
+  endtask
+
+  // Both slots have the flag set when gpu_rst_n falls, and the next pass
+  // in each slot fences clean
+  task automatic reset_flag();
+    logic [39:0] bases [2];
+    int          taken;
+    int          flagged;
+    longint      start;
+    taken = count_error_taken;
+    flagged = count_flag_at_reset;
+    surface_forced = 7;
+    random_pass(30, 8'hFF);
+    plan_response(WRITE_PAYLOAD, 2, RESP_SLVERR);
+    surface_forced = 8;
+    random_pass(30, 8'hFF);
+    plan_response(WRITE_PAYLOAD, 1, RESP_DECERR);
+    surface_forced = -1;
+    start = cycle;
+    while ((count_error_taken < taken + 2 || cmd_queue.size() > 0 || cmd_valid) && cycle - start < STALL_LIMIT)
+      @(posedge gpu_clk);
+    repeat (4) @(posedge gpu_clk);
+    gpu_reset(5, 0, 10);
+    bases[0] = building_base;
+    $display("B0 reset: %0d open passes had the flag set", count_flag_at_reset - flagged);
+    if (count_flag_at_reset - flagged != 2)
+      bench_error($sformatf("B0 reset: %0d open passes had the flag set when gpu_rst_n fell, expected 2",
+                            count_flag_at_reset - flagged));
+    random_pass(10, 8'hFF);
+    bases[1] = building_base;
+    wait_drained();
+    expect_flags(bases[0], 32'h0, "B0 fence flag, first pass after a reset");
+    expect_flags(bases[1], 32'h0, "B0 fence flag, second pass after a reset");
+  endtask
+
+  // ====================================================================
   // Main sequence
   // ====================================================================
 
@@ -846,6 +1114,8 @@
       "passes":       run_passes();
       "pass_end":     run_pass_end();
       "bank_conflict": run_bank_conflict();
+      "issue_rule":   run_issue_rule();
+      "error_flag":   run_error_flag();
       default:        bench_error($sformatf("unknown test %s", test));
     endcase
     wait_drained();
--- a/tb/oilbird_tb_pkg.sv
+++ b/tb/oilbird_tb_pkg.sv
@@ -22,6 +22,11 @@
   localparam int RESET_EDGES    = 2;
   localparam int HELD_EDGES     = 8;
 
+  // Stepping B0
+  localparam int STAGING_NEEDED = 2;
+  localparam int STAGING_HELD   = STAGING_SLOTS - STAGING_NEEDED + 1;
+  localparam int RELEASE_EDGE   = 4;
+
   typedef logic [TILE_BEATS*1024-1:0] tile_beats_t;
   typedef logic [PIXELS*32-1:0]       tile_pixels_t;
   typedef logic [8191:0]              payload_t;
@@ -42,6 +47,20 @@
   localparam logic [3:0] OP_PASS_END      = 4'h9;
 
   // ====================================================================
+  // AXI responses
+  // ====================================================================
+
+  localparam logic [1:0] RESP_OKAY        = 2'b00;
+  localparam logic [1:0] RESP_EXOKAY      = 2'b01;
+  localparam logic [1:0] RESP_SLVERR      = 2'b10;
+  localparam logic [1:0] RESP_DECERR      = 2'b11;
+
+  localparam int WRITE_PAYLOAD    = 0;
+  localparam int WRITE_DESCRIPTOR = 1;
+  localparam int WRITE_BITMAP     = 2;
+  localparam int WRITE_FENCE      = 3;
+
+  // ====================================================================
   // Content classes
   // ====================================================================
 
@@ -74,6 +93,7 @@
   bit          aw_hold           = 0;
   bit          b_drain_largest   = 0;
   bit          b_same_id_first   = 0;
+  int          w_beat_budget     = -1;
   longint unsigned run_seed      = 1;
 
   // ====================================================================
@@ -104,6 +124,23 @@
   int          inject_b_queue [$];
   int          injected_b [AXI_IDS];
 
+  // Responses chosen by the top for one write of a pass. The scoreboard
+  // numbers each pass's writes of a kind from 1 as their bursts complete
+  // and hands the choice to the AXI slave by burst number.
+  typedef struct packed {
+    logic [39:0] surface_base;
+    int          kind;
+    int          nth;
+    logic [1:0]  response;
+  } response_plan_t;
+
+  response_plan_t response_plans [$];
+  logic [1:0]  planned_response [longint];
+  int          planned_sent = 0;
+
+  // Fence flags of each fenced pass, by surface base
+  logic [31:0] fence_flags_seen [longint];
+
   // Scoreboard progress, read by the top
   int          passes_opened = 0;
   int          passes_done = 0;
@@ -142,6 +179,15 @@
   int          count_third_setup_wait = 0;
   int          count_w_before_aw = 0;
   int          count_early_aw = 0;
+  int          count_error_taken = 0;
+  int          count_error_in_older = 0;
+  int          count_error_in_younger = 0;
+  int          count_flag_at_reset = 0;
+  int          count_surface_held = 0;
+  int          count_release_exact = 0;
+  int          count_younger_early = 0;
+  int          count_older_past_younger = 0;
+  int          release_edge_last = -1;
 
   // ====================================================================
   // Error report
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -126,6 +126,9 @@
   bit           pass_fence_sent   [int];
   snapshot_t    pass_last_bitmap_b [int];
   snapshot_t    pass_window_start [int];
+  bit           pass_error        [int];
+  longint       pass_error_cycle  [int];
+  int           pass_writes_done  [int];
 
   // Tiles, by pass x 32768 + tile index
   int           tile_core        [int];
@@ -171,6 +174,13 @@
   bit           watch_w_contended = 0;
   int           watch_w_beats   = 0;
 
+  // Release of a pass held behind the older pass on its surface
+  int           release_pass    = -1;
+  longint       release_cycle   = 0;
+  bit           release_waiting = 0;
+  logic [7:0]   release_empty   = '0;
+  bit           release_taken   = 0;
+
   initial begin
     trace = $test$plusargs("trace");
     for (int id = 0; id < AXI_IDS; id++) begin
@@ -305,6 +315,10 @@
     pass_answered[pass]     = 0;
     pass_fence_sent[pass]   = 0;
     pass_window_start[pass] = snapshot();
+    pass_error[pass]        = 0;
+    pass_error_cycle[pass]  = 0;
+    for (int kind = WRITE_PAYLOAD; kind <= WRITE_FENCE; kind++)
+      pass_writes_done[4 * pass + kind] = 0;
     decoder_state = DECODER_SETUP;
   endfunction
 
@@ -395,6 +409,42 @@
     end
   endfunction
 
+  // B0 issue rule. The younger pass requests nothing while the older pass
+  // on its surface is open, and once the older fence's response has been
+  // taken, its first request comes no earlier than RELEASE_EDGE.
+  function automatic bit younger_at_head();
+    for (int core = 0; core < CORES; core++)
+      if (core_queue[core].size() > 0 && core_queue[core][0] / TILES == live_passes[1])
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void check_surface_hold(int key);
+    int pass;
+    int older;
+    pass = key / TILES;
+    if (pass == release_pass && !release_taken) begin
+      release_taken = 1;
+      release_edge_last = int'(cycle - release_cycle);
+      if (cycle - release_cycle < RELEASE_EDGE)
+        bench_error($sformatf("B0 issue rule: %s taken at edge %0d after the fence response of the pass before it on surface %0d, earliest %0d",
+                              tile_name(key), cycle - release_cycle, pass_surface_id[pass], RELEASE_EDGE));
+    end
+    if (live_passes.size() < 2)
+      return;
+    older = live_passes[0];
+    if (pass == live_passes[1]) begin
+      if (pass_surface_id[older] == pass_surface_id[pass])
+        bench_error($sformatf("B0 issue rule: %s requested in cycle %0d while pass %0d on surface %0d is open, its fence %0s",
+                              tile_name(key), cycle, older, pass_surface_id[pass],
+                              pass_fence_sent[older] ? "unanswered" : "not written"));
+      else
+        count_younger_early++;
+    end else if (pass == older && pass_surface_id[older] == pass_surface_id[live_passes[1]] && younger_at_head()) begin
+      count_older_past_younger++;
+    end
+  endfunction
+
   function automatic void take_request(int core, int x, int y);
     int key;
     if (core_queue[core].size() == 0) begin
@@ -408,6 +458,7 @@
       return;
     end
     check_older_first(key);
+    check_surface_hold(key);
     if (trace)
       $display("trace %0d request %s", cycle, tile_name(key));
     void'(core_queue[core].pop_front());
@@ -712,8 +763,9 @@
       bench_error($sformatf("fence record of pass %0d: value %h, expected %h", pass, record[63:0], pass_fence_value[pass]));
     if (record[159:128] != {28'd0, pass_surface_id[pass]})
       bench_error($sformatf("fence record of pass %0d: surface word %h, expected %h", pass, record[159:128], pass_surface_id[pass]));
-    if (record[191:160] != '0)
-      bench_error($sformatf("R6 fence flags: pass %0d flags %h, expected 0 in A0", pass, record[191:160]));
+    fence_flags_seen[longint'(pass_surface_base[pass])] = record[191:160];
+    if (record[191:160] != {31'd0, pass_error[pass]})
+      bench_error($sformatf("R6 fence flags: pass %0d flags %h, expected %h", pass, record[191:160], {31'd0, pass_error[pass]}));
     if (record[255:192] != '0)
       bench_error($sformatf("fence record of pass %0d: bytes 24 to 31 are %h", pass, record[255:192]));
     check_timestamp(pass, longint'(record[127:64]), pass_window_start[pass], first_w);
@@ -775,6 +827,30 @@
     end
   endfunction
 
+  function automatic void plan_response(burst_t burst);
+    int pass;
+    int kind;
+    case (burst.kind)
+      BURST_FIRST, BURST_SECOND: kind = WRITE_PAYLOAD;
+      BURST_DESC:                kind = WRITE_DESCRIPTOR;
+      BURST_BITMAP:              kind = WRITE_BITMAP;
+      BURST_FENCE:               kind = WRITE_FENCE;
+      default:                   return;
+    endcase
+    pass = (kind == WRITE_BITMAP || kind == WRITE_FENCE) ? burst.key : burst.key / TILES;
+    pass_writes_done[4 * pass + kind]++;
+    foreach (response_plans[i])
+      if (response_plans[i].surface_base == pass_surface_base[pass] && response_plans[i].kind == kind
+          && response_plans[i].nth == pass_writes_done[4 * pass + kind]) begin
+        planned_response[longint'(bursts_complete)] = response_plans[i].response;
+        if (trace)
+          $display("trace %0d response %0d planned for the %s to %h", cycle, response_plans[i].response,
+                   kind_name(burst.kind), burst.addr);
+        response_plans.delete(i);
+        break;
+      end
+  endfunction
+
   function automatic void pair_bursts();
     while (aw_queue.size() > 0 && w_queue.size() > 0) begin
       beat_t  beat;
@@ -789,6 +865,7 @@
         burst_first_seen = beat.seen;
       burst_last_cycle = beat.seen.cycle;
       if (burst_beat == int'(burst.len)) begin
+        plan_response(burst);
         check_burst(burst);
         void'(aw_queue.pop_front());
         burst_beat = 0;
@@ -803,8 +880,26 @@
   // AXI response
   // ====================================================================
 
+  // The older pass has left every list, so what is left is the younger's
+  function automatic void watch_release(int younger);
+    release_pass = younger;
+    release_cycle = cycle;
+    release_waiting = 0;
+    release_taken = 0;
+    for (int core = 0; core < CORES; core++) begin
+      release_empty[core] = core_queue[core].size() == 0;
+      if (core_queue[core].size() > 0)
+        release_waiting = 1;
+    end
+    if (release_waiting)
+      count_surface_held++;
+  endfunction
+
   function automatic void finish_pass(int pass);
     release_id(pass_id[pass]);
+    if (live_passes.size() == 2 && live_passes[0] == pass
+        && pass_surface_id[live_passes[1]] == pass_surface_id[pass])
+      watch_release(live_passes[1]);
     if (live_passes.size() == 0 || live_passes[0] != pass)
       bench_error($sformatf("R10 pass order: fence of pass %0d acknowledged out of pass order", pass));
     else
@@ -814,6 +909,21 @@
     slots_held = 0;
   endfunction
 
+  // B0 write error flag, from every error response to a write of the
+  // pass but its fence
+  function automatic void take_error(int pass);
+    if (!pass_error[pass])
+      pass_error_cycle[pass] = cycle;
+    pass_error[pass] = 1;
+    count_error_taken++;
+    if (live_passes.size() == 2 && live_passes[0] == pass)
+      count_error_in_older++;
+    else if (live_passes.size() == 2)
+      count_error_in_younger++;
+    if (trace)
+      $display("trace %0d error response for pass %0d", cycle, pass);
+  endfunction
+
   function automatic void take_response(logic [5:0] id, logic [1:0] response);
     int key;
     if (id_outstanding[id] == 0) begin
@@ -830,6 +940,10 @@
     if (response != 2'b00)
       count_error_b++;
     key = id_key[id];
+    if (response[1] && id_owner[id] == OWNER_TILE)
+      take_error(key / TILES);
+    if (response[1] && id_owner[id] == OWNER_PASS && pass_answered[key] < 8)
+      take_error(key);
     case (id_owner[id])
       OWNER_TILE: begin
         tile_outstanding[key]--;
@@ -869,7 +983,13 @@
   // Reset and end of run
   // ====================================================================
 
+  // A flag counts as set when its response was taken at least two edges
+  // before the last edge ahead of the reset
   function automatic void drop_all();
+    foreach (live_passes[i])
+      if (pass_error[live_passes[i]] && cycle - pass_error_cycle[live_passes[i]] >= 3)
+        count_flag_at_reset++;
+    release_pass = -1;
     passes_dropped += live_passes.size();
     live_passes.delete();
     decoder_state = DECODER_IDLE;
@@ -969,6 +1089,20 @@
       pair_bursts();
       if (axi_bvalid && axi_bready)
         take_response(axi_bid, axi_bresp);
+
+      // A held tile that waits at a list head, with no end marker at any
+      // head and xb_req_ready high, is taken exactly at RELEASE_EDGE. An
+      // empty list holds the younger pass's end marker once it has ended.
+      if (release_pass >= 0 && cycle == release_cycle + RELEASE_EDGE) begin
+        if (release_waiting && xb_req_ready && !(pass_ended[release_pass] && release_empty != '0)) begin
+          if (!release_taken)
+            bench_error($sformatf("B0 issue rule: no tile of pass %0d taken at edge %0d after the fence response of the pass before it",
+                                  release_pass, RELEASE_EDGE));
+          else
+            count_release_exact++;
+        end
+        release_pass = -1;
+      end
     end
 
     if (final_request && !final_done) begin
