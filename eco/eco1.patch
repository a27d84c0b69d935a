# ===========================================================================
# eco1.patch : ECO 1, the culled flag in trailer bit 43
# ===========================================================================
# eco/eco.mk applies this with patch -p1 to a copy of rtl/, model/, tb/,
# tests/ and design.json under build/eco/src.

diff --git a/design.json b/design.json
index 1b5677f..33f992f 100644
--- a/design.json
+++ b/design.json
@@ -49,8 +49,8 @@
    "+test=workload",
    "+test=latency",
    "+test=forward",
-   "+test=parent0",
    "+test=frames",
+   "+test=culled",
    "+test=wrap",
    "+test=boxes",
    "+test=stalls",
diff --git a/model/frb_model.py b/model/frb_model.py
index 25711c2..073f703 100644
--- a/model/frb_model.py
+++ b/model/frb_model.py
@@ -19,6 +19,7 @@ TYPE_PRIMITIVE     = 0x1
 TYPE_CONFIGURATION = 0x2
 TYPE_END_OF_FRAME  = 0x3
 
+STATUS_CULLED           = 1 << 43
 STATUS_NO_CONFIGURATION = 1 << 44
 STATUS_REJECTED         = 1 << 45
 STATUS_ENDED_BY_CONFIG  = 1 << 46
@@ -229,6 +230,7 @@ class Binner:
         self.rejected = False
         self.primitives = 0
         self.last_id = 0
+        self.culled = False
         self.bins = {}
 
     @property
@@ -269,6 +271,9 @@ class Binner:
         parent = (word >> 76) & 0xFFFF
         slots = self.geometry.listed_bins(*decode_box(word)) if self.configured else []
         self.insertions[index] = len(slots)
+        # primitives dropped while unconfigured are never culled
+        if self.configured and not slots:
+            self.culled = True
         for slot in slots:
             self.insert(slot, parent, index)
 
@@ -301,10 +306,13 @@ class Binner:
                 status |= STATUS_REJECTED
         if ended_by_config:
             status |= STATUS_ENDED_BY_CONFIG
+        if self.culled:
+            status |= STATUS_CULLED
         self.frame.trailer = self.last_id | (self.primitives << 16) | (slots << 32) | status
         self.frames.append(Frame())
         self.primitives = 0
         self.last_id = 0
+        self.culled = False
 
 
 # ---------------------------------------------------------------------------
diff --git a/rtl/frb_gather.sv b/rtl/frb_gather.sv
index 85488f8..04508d1 100644
--- a/rtl/frb_gather.sv
+++ b/rtl/frb_gather.sv
@@ -15,6 +15,7 @@ module frb_gather
   output logic [NUM_BANKS-1:0]        head_pop,
   input  logic                        trailer_valid,
   input  chunk_word_t                 trailer_word,
+  input  logic                        test_culled,
   output logic                        trailer_accept,
   output logic                        trailer_taken,
   output logic                        gather_empty,
@@ -34,6 +35,7 @@ module frb_gather
   logic [CHUNK_W-1:0]         skid_data0;
   logic [CHUNK_W-1:0]         skid_data1;
   logic [POINTER_W-1:0]       pointer;
+  logic                       culled;
 
   // ------------------------------------------------------------------------
   // Room for a new beat
@@ -86,12 +88,14 @@ module frb_gather
   // ------------------------------------------------------------------------
   logic               take_chunks;
   logic               take_trailer;
+  logic               trailer_load;
   logic               station_load;
   chunk_word_t        first_word;
   chunk_word_t        second_word;
 
   assign take_chunks  = room && first_found;
   assign take_trailer = room && !first_found && trailer_valid && !trailer_accept;
+  assign trailer_load = rst_n && take_trailer;
   assign station_load = take_chunks || take_trailer;
   assign head_pop     = take_chunks ? (first_pick | second_pick) : '0;
 
@@ -104,6 +108,19 @@ module frb_gather
       if (second_pick[index])
         second_word = second_word | head_word[index];
     end
+    first_word.entries[43] = first_word.entries[43] | (trailer_load & culled);
+  end
+
+  // ------------------------------------------------------------------------
+  // Culled flag
+  // ------------------------------------------------------------------------
+  // The flag is cleared as the trailer enters the station, which is also
+  // the cycle that copies it into entry bit 43.
+  always_ff @(posedge clk) begin
+    if (!rst_n || take_trailer)
+      culled <= 1'b0;
+    else if (test_culled)
+      culled <= 1'b1;
   end
 
   // ------------------------------------------------------------------------
diff --git a/rtl/frb_ring_tester.sv b/rtl/frb_ring_tester.sv
index fa12629..caf81bf 100644
--- a/rtl/frb_ring_tester.sv
+++ b/rtl/frb_ring_tester.sv
@@ -19,7 +19,8 @@ module frb_ring_tester (
   input  logic [1:0][frb_pkg::BIN_W:0]      finer_last_row,
 
   output logic                              test_valid,
-  output frb_pkg::tested_t                  test_item
+  output frb_pkg::tested_t                  test_item,
+  output logic                              test_culled
 );
 
   import frb_pkg::*;
@@ -167,4 +168,10 @@ module frb_ring_tester (
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Culled primitive
+  // ------------------------------------------------------------------------
+  // A box that misses the outer ring, which is the whole screen, touches no bin.
+  assign test_culled = test_valid & ~test_item.eof & ~test_item.ring[0].valid;
+
 endmodule
diff --git a/rtl/frb_top.sv b/rtl/frb_top.sv
index 749cf1c..4367309 100644
--- a/rtl/frb_top.sv
+++ b/rtl/frb_top.sv
@@ -58,6 +58,7 @@ module frb_top #(
   prim_item_t                         item;
   logic                               test_valid;
   tested_t                            test_item;
+  logic                               test_culled;
   logic                               exp_afull;
   logic                               exp_idle;
 
@@ -180,7 +181,8 @@ module frb_top #(
     .finer_last_col  (finer_last_col),
     .finer_last_row  (finer_last_row),
     .test_valid      (test_valid),
-    .test_item       (test_item)
+    .test_item       (test_item),
+    .test_culled     (test_culled)
   );
 
   // ------------------------------------------------------------------------
@@ -244,6 +246,7 @@ module frb_top #(
     .head_pop       (head_word_pop),
     .trailer_valid  (trailer_valid),
     .trailer_word   (trailer_word),
+    .test_culled    (test_culled),
     .trailer_accept (trailer_accept),
     .trailer_taken  (trailer_taken),
     .gather_empty   (gather_empty),
diff --git a/tb/frb_tb.sv b/tb/frb_tb.sv
index 80b4614..4e26281 100644
--- a/tb/frb_tb.sv
+++ b/tb/frb_tb.sv
@@ -332,6 +332,17 @@ module frb_tb;
       error($sformatf("%s holds no stimulus or no expected frame", case_path));
   endfunction
 
+  // The cases are found from the bench's own path, not from the working
+  // folder, so that a patched copy of the bench reads its own cases.
+  function automatic string case_folder();
+    string source;
+    source = `__FILE__;
+    for (int position = source.len() - 1; position >= 0; position--)
+      if (source[position] == "/")
+        return {source.substr(0, position), "../tests/cases"};
+    return "../tests/cases";
+  endfunction
+
   // =========================================================================
   // Pseudo-random pacing, independent of the simulator's generator
   // =========================================================================
@@ -368,8 +379,13 @@ module frb_tb;
       trailers_taken++;
       if (frame_cut[frame_index])
         error($sformatf("trailer %h for frame %0d, which reset abandons", word, frame_index));
-      else if (word !== frame_trailer[frame_index])
+      else if (word !== frame_trailer[frame_index]) begin
         error($sformatf("frame %0d trailer %h, expected %h", frame_index, word, frame_trailer[frame_index]));
+        for (int position = 0; position < 80; position++)
+          if (word[position] !== frame_trailer[frame_index][position])
+            $display("  frame %0d trailer bit %0d is %b, expected %b", frame_index, position, word[position],
+                     frame_trailer[frame_index][position]);
+      end
       if (frame_received[frame_index] != frame_expected[frame_index])
         error($sformatf("frame %0d trailer after %0d of %0d chunks", frame_index,
                         frame_received[frame_index], frame_expected[frame_index]));
@@ -706,9 +722,9 @@ module frb_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed_arg))
-      case_path = $sformatf("tests/cases/%s_%0d.txt", test_name, seed_arg);
+      case_path = $sformatf("%s/%s_%0d.txt", case_folder(), test_name, seed_arg);
     else
-      case_path = $sformatf("tests/cases/%s.txt", test_name);
+      case_path = $sformatf("%s/%s.txt", case_folder(), test_name);
     read_case();
     lfsr = 32'h9E3779B9 ^ case_seed;
     if (errors != 0)
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index af3a729..d8b03ed 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -480,8 +480,7 @@ def case_forward():
 # Parent 0 after reset and after each end of frame
 # ---------------------------------------------------------------------------
 
-def case_parent0():
-    case = Case("parent0", 404)
+def parent0_traffic(case):
     geometry = case.configure(*WORKLOAD_CONFIG)
     screen = whole_screen(geometry)
     case.primitive(screen, parent=0)
@@ -514,7 +513,6 @@ def case_parent0():
     case.end_frame()
     case.primitive(whole_screen(geometry), parent=0)
     case.end_frame()
-    return case
 
 
 # ---------------------------------------------------------------------------
@@ -597,6 +595,11 @@ def case_frames():
             case.primitive(random_box(rng, geometry, 150))
         case.end_frame()
         case.reserved()
+
+    # The bench has no run to spare, so the parent 0 traffic follows here behind a reset, which
+    # leaves the state that it had at the start of its own run.
+    case.reset(RESET_AFTER_DELAY, 0, 5)
+    parent0_traffic(case)
     return case
 
 
@@ -698,6 +701,310 @@ def case_boxes():
     return case
 
 
+# ---------------------------------------------------------------------------
+# Culled primitives
+# ---------------------------------------------------------------------------
+
+CULLED_CONFIG = (10, 7, 611, 397, 70, 150)
+LOW, HIGH     = -16384, 16383
+STATUS_BITS   = (model.STATUS_CULLED | model.STATUS_NO_CONFIGURATION | model.STATUS_REJECTED |
+                 model.STATUS_ENDED_BY_CONFIG)
+
+# edges from rst_n first sampled low to the reset acting at the reset tree's leaves
+RESET_DEPTH = 3
+
+
+def empty_boxes(geometry):
+    w, h = geometry.width, geometry.height
+    inner = geometry.rings[2]
+    return [
+        (20, 20, 19, 40), (20, 40, 40, 39), (50, 50, 10, 10), (w - 1, 0, 0, h - 1),
+        (HIGH, LOW, LOW, HIGH), (LOW, HIGH, HIGH, LOW), (0, 1, w - 1, 0),
+        (inner.x0 + 10, inner.y0 + 10, inner.x0 + 9, inner.y0 + 20),
+    ]
+
+
+def off_screen_boxes(geometry):
+    w, h = geometry.width, geometry.height
+    return [
+        (LOW, 0, -1, h - 1), (-40, 100, -1, 300), (-1, -1, -1, -1),
+        (w, 0, w + 10, 10), (w, LOW, HIGH, HIGH), (w + 3000, 200, w + 3000, 200),
+        (0, LOW, w - 1, -1), (100, -1, 200, -1),
+        (0, h, w - 1, h), (300, h, 400, HIGH),
+        (LOW, LOW, -1, -1), (w, h, HIGH, HIGH), (LOW, h, -1, HIGH), (w, LOW, HIGH, -1),
+        (LOW, LOW, LOW, LOW), (HIGH, HIGH, HIGH, HIGH),
+    ]
+
+
+def edge_boxes(geometry):
+    """Boxes that reach the screen by one pixel row or column."""
+    w, h = geometry.width, geometry.height
+    return [
+        (LOW, 0, 0, 0), (-100, -100, 0, 0), (w - 1, h - 1, HIGH, HIGH), (w - 1, LOW, HIGH, 0),
+        (LOW, h - 1, 0, HIGH), (-5, 40, 0, 40), (40, -5, 40, 0), (w - 1, 40, w + 5, 40),
+        (40, h - 1, 40, h + 5), (LOW, LOW, HIGH, HIGH),
+    ]
+
+
+def finer_boxes(geometry):
+    """Boxes inside a finer ring's rectangle, in its coarser ring's holes and skip ranges."""
+    boxes = []
+    for ring in (1, 2):
+        rect = geometry.rings[ring]
+        if rect is None:
+            continue
+        boxes += [(rect.x0, rect.y0, rect.x1 - 1, rect.y1 - 1), (rect.x0, rect.y0, rect.x0, rect.y0),
+                  (rect.x1 - 1, rect.y1 - 1, rect.x1 - 1, rect.y1 - 1),
+                  (rect.x0 + 5, rect.y1 - 9, rect.x0 + 40, rect.y1 - 2)]
+
+        # every coarser bin that the rectangle covers, wholly (a hole) or in part
+        size = model.BIN_SIZE[ring - 1]
+        for row in range(rect.y0 // size, -(-rect.y1 // size)):
+            for column in range(rect.x0 // size, -(-rect.x1 // size)):
+                x0 = max(column * size, rect.x0)
+                y0 = max(row * size, rect.y0)
+                x1 = min((column + 1) * size, rect.x1) - 1
+                y1 = min((row + 1) * size, rect.y1) - 1
+                boxes.append((x0 + (x1 - x0) // 3, y0 + (y1 - y0) // 3, x1, y1))
+    return boxes
+
+
+def pixel_boxes(geometry):
+    """One pixel on each side of bin edges, ring edges and the screen's corners."""
+    w, h = geometry.width, geometry.height
+    boxes = [(0, 0, 0, 0), (w - 1, 0, w - 1, 0), (0, h - 1, 0, h - 1), (w - 1, h - 1, w - 1, h - 1)]
+    for ring, rect in enumerate(geometry.rings):
+        if rect is None:
+            continue
+        size = model.BIN_SIZE[ring]
+        x = rect.x0 + size
+        y = rect.y0 + size
+        boxes += [(x - 1, y - 1, x - 1, y - 1), (x, y, x, y), (x - 1, y, x - 1, y), (x, y - 1, x, y - 1),
+                  (rect.x1 - 1, rect.y0, rect.x1 - 1, rect.y0), (rect.x1, rect.y1, rect.x1, rect.y1)]
+    return [(x0, y0, x1, y1) for x0, y0, x1, y1 in boxes if x1 < w and y1 < h]
+
+
+def overlapping_boxes(geometry):
+    """Boxes reaching past the screen's edges that still overlap it."""
+    w, h = geometry.width, geometry.height
+    return [
+        (-100, -100, 5, 5), (-1, -1, 0, 0), (-50, 10, 40, 20), (30, -70, 40, 10), (LOW, 300, 0, 310),
+        (-700, -300, w + 40, 20), (w - 10, 100, w + 100, 200), (-20, h - 5, 30, h + 40),
+        (w - 1, h - 1, w + 500, h + 500), (500, -3, 520, h + 3), (-1, 200, w, 201),
+    ]
+
+
+def one_axis_boxes(geometry):
+    """Boxes on the screen in one axis and wholly off it in the other."""
+    w, h = geometry.width, geometry.height
+    middle = geometry.rings[1]
+    return [
+        (LOW, -5, HIGH, -1), (LOW, h, HIGH, h + 2), (-5, LOW, -1, HIGH), (w, LOW, w + 2, HIGH),
+        (middle.x0, -300, middle.x1 - 1, -200), (middle.x0 + 9, h + 40, middle.x0 + 9, h + 90),
+        (-64, middle.y0, -1, middle.y1 - 1), (w + 64, middle.y0 + 3, w + 127, middle.y0 + 3),
+        (0, -1, w - 1, -1), (-1, 0, -1, h - 1), (127, h, 128, h), (w, 63, w, 64),
+    ]
+
+
+def culled_frame(case, boxes, gap=0):
+    for box in boxes:
+        case.primitive(box)
+    case.end_frame(gap)
+
+
+def case_culled():
+    case = Case("culled", 1111)
+    rng = case.random
+    culled = model.STATUS_CULLED
+
+    def read(frames):
+        return [frame.trailer & culled != 0 for frame in case.binner.frames[-frames - 1:-1]]
+
+    def status(frames):
+        return [frame.trailer & STATUS_BITS for frame in case.binner.frames[-frames - 1:-1]]
+
+    # primitives dropped before the first configuration
+    for box in [(100, 100, 200, 200), (LOW, 0, -1, 100), (20, 20, 19, 40)]:
+        case.primitive(box)
+    case.end_frame()
+    case.primitive((-40, 100, -1, 300))
+    case.end_frame()
+    case.end_frame()
+    assert status(3) == [model.STATUS_NO_CONFIGURATION] * 3
+
+    # primitives dropped after a rejected configuration, then a frame that culls nothing
+    rejected = model.STATUS_NO_CONFIGURATION | model.STATUS_REJECTED
+    case.configure(32, 32, 100, 100, 16, 0)
+    for box in [(0, 0, 100, 100), (-30, -30, -1, -1), (50, 50, 10, 10)]:
+        case.primitive(box)
+    case.end_frame()
+    case.configure(32, 32, 100, 100, 16, 0)
+    case.primitive((LOW, LOW, -1, -1))
+    geometry = case.configure(*CULLED_CONFIG)
+    culled_frame(case, [(0, 0, 200, 200)])
+    assert status(2) == [rejected, 0]
+
+    # a frame of binned boxes only, then every empty and off-screen box alone in a frame
+    screen = whole_screen(geometry)
+    culled_frame(case, [screen, (100, 100, 900, 700), slot_box(geometry, 5), bin_box(2, 20, 14)])
+    assert read(1) == [False]
+    boxes = empty_boxes(geometry) + off_screen_boxes(geometry)
+    for box in boxes:
+        assert geometry.listed_bins(*box) == []
+        culled_frame(case, [box])
+    assert read(len(boxes)) == [True] * len(boxes)
+    for box in edge_boxes(geometry):
+        assert geometry.listed_bins(*box) != []
+        culled_frame(case, [box])
+    assert not any(read(len(edge_boxes(geometry))))
+
+    # A repeated parent lists nothing new but still touches its bin.
+    for _repeat in range(3):
+        case.primitive(slot_box(geometry, 17), parent=0x0077)
+    case.end_frame()
+    assert read(1) == [False]
+
+    # culled first, among others and last before the end, and runs of culled boxes
+    off = off_screen_boxes(geometry)
+    culled_frame(case, [off[0], screen, (0, 0, 300, 300)])
+    culled_frame(case, [screen, (20, 20, 19, 40), (0, 0, 300, 300)])
+    culled_frame(case, [screen, (0, 0, 300, 300), off[5]])
+    culled_frame(case, [screen] + off[:6] + [bin_box(1, 10, 6)])
+    culled_frame(case, off[6:12])
+    assert read(5) == [True] * 5
+
+    # culled as the last packet before an end of frame
+    for gap, box in ((0, off[13]), (1, (300, 40, 299, 90)), (3, off[7]), (0, (HIGH, LOW, LOW, HIGH))):
+        culled_frame(case, [screen] + [random_box(rng, geometry, 300) for _ in range(3)] + [box], gap)
+    assert read(4) == [True] * 4
+
+    # culled as the last packet before a configuration that ends the frame, rejected or not
+    ended = model.STATUS_ENDED_BY_CONFIG
+    for box in (off[2], (700, 500, 690, 510)):
+        case.primitive(screen)
+        case.primitive(box)
+        geometry = case.configure(*CULLED_CONFIG)
+    case.primitive((200, 200, 400, 300))
+    case.primitive(off[4])
+    case.configure(32, 32, 100, 100, 16, 0)
+    case.end_frame()
+    geometry = case.configure(*CULLED_CONFIG)
+    assert status(4) == [culled | ended, culled | ended, culled | ended, rejected]
+
+    # boxes in holes and skip ranges, pixels at bin edges, boxes past the screen's edges: all listed
+    listed = finer_boxes(geometry) + pixel_boxes(geometry) + overlapping_boxes(geometry)
+    for box in listed:
+        assert geometry.listed_bins(*box) != []
+        culled_frame(case, [box])
+    assert not any(read(len(listed)))
+    rings = {frozenset(geometry.bin_of[slot][0] for slot in geometry.listed_bins(*box)) for box in listed}
+    assert {frozenset({1}), frozenset({2})} <= rings
+
+    # boxes on the screen in one axis and off it in the other: none listed
+    for box in one_axis_boxes(geometry):
+        assert geometry.listed_bins(*box) == []
+        culled_frame(case, [box])
+    assert all(read(len(one_axis_boxes(geometry))))
+
+    # the flag held while the trailer waits behind chunk_ready, and cleared for the next frame
+    case.hold_ready(300)
+    culled_frame(case, [random_box(rng, geometry, 200) for _ in range(6)] + [off[3]])
+    case.hold_ready(200)
+    culled_frame(case, [screen, (200, 200, 700, 500)])
+    assert read(2) == [True, False]
+
+    # frames ended by a configuration, one with rings switched off
+    case.primitive(screen)
+    case.primitive(off[8])
+    geometry = case.configure(6, 5, 380, 300, 0, 0)
+    assert geometry.rings[1] is None and geometry.rings[2] is None
+    culled_frame(case, [whole_screen(geometry), (100, 100, 200, 200)])
+    case.primitive((10, 10, 700, 600))
+    geometry = case.configure(5, 5, 4095, 4095, 500, 900)
+    case.primitive((LOW, 0, -1, 100))
+    case.primitive(whole_screen(geometry))
+    geometry = case.configure(*CULLED_CONFIG)
+    trailers = [frame.trailer & (culled | ended) for frame in case.binner.frames[-5:-1]]
+    assert trailers == [culled | ended, 0, ended, culled | ended]
+
+    # a culled frame ended by a rejected configuration; dropped boxes cull nothing
+    case.primitive(off[1])
+    case.configure(32, 32, 100, 100, 16, 0)
+    for box in off[:4] + empty_boxes(geometry)[:2]:
+        case.primitive(box)
+    case.end_frame()
+    for box in off[4:8]:
+        case.primitive(box)
+    case.end_frame()
+    assert read(3) == [True, False, False]
+
+    # reset after a culled box, the last one that the ring tester sees, and the next frame
+    geometry = case.configure(*CULLED_CONFIG)
+    screen = whole_screen(geometry)
+    case.primitive(screen)
+    case.primitive(off[2])
+    case.wait(40)
+    case.reset(RESET_AFTER_DELAY, 0, 5)
+    geometry = case.configure(*CULLED_CONFIG)
+    culled_frame(case, [screen, (300, 300, 500, 500)])
+    assert read(1) == [False]
+
+    # reset with culled boxes offered while it takes effect, then frames unconfigured, empty and culled
+    case.primitive(screen)
+    case.reset(RESET_AFTER_DELAY, 3, 6, [model.primitive_packet(*box, 0x0100 + index, 0x0200 + index)
+                                         for index, box in enumerate(off[:4])])
+    culled_frame(case, off[4:8])
+    geometry = case.configure(*CULLED_CONFIG)
+    case.end_frame()
+    culled_frame(case, [screen, off[9]])
+    assert read(3) == [False, False, True]
+
+    # reset while the trailer of a culled frame waits behind a held beat
+    for argument in (-1, 2):
+        geometry = case.configure(*WORKLOAD_CONFIG)
+        for _step in range(8):
+            case.primitive(random_box(rng, geometry, 200))
+        case.primitive(off[10])
+        case.hold_ready(-1)
+        case.primitive(bin_box(0, 1, 1, 3, 1))
+        case.end_frame()
+        case.reset(RESET_ON_HELD_BEAT, argument, 5)
+        geometry = case.configure(*WORKLOAD_CONFIG)
+        culled_frame(case, [whole_screen(geometry)])
+        assert read(1) == [False]
+
+    # reset acting 0 to 5 edges after a culled box is accepted, then a frame that culls nothing
+    # The bench offers the packets lost to a reset one an edge from rst_n's first low edge, so the
+    # small boxes queued ahead of the culled one set the edge at which it is accepted.
+    for offset in range(6):
+        geometry = case.configure(*CULLED_CONFIG)
+        case.primitive((300, 300, 310, 310))
+        case.wait(60)
+        if offset < RESET_DEPTH + 1:
+            lost = [model.primitive_packet(40 + step, 40, 50 + step, 50, 0x0300 + step, 0x0300 + step)
+                    for step in range(RESET_DEPTH - offset)]
+            case.reset(RESET_AFTER_DELAY, 0, 5, lost + [model.primitive_packet(*off[2], 0x0310, 0x0310)])
+        else:
+            case.primitive(off[2])
+            case.reset(RESET_AFTER_DELAY, offset - RESET_DEPTH - 1, 5)
+        geometry = case.configure(*CULLED_CONFIG)
+        culled_frame(case, [screen, (300, 300, 500, 500)])
+        assert read(1) == [False]
+
+    # boxes near the screen and ring edges, one to a frame, on screens of several shapes
+    for config in (CULLED_CONFIG, (1, 1, 64, 64, 16, 32), (32, 1, 4000, 64, 40, 100), (7, 3, 450, 190, 31, 31)):
+        geometry = case.configure(*config)
+        for _frame in range(16):
+            culled_frame(case, [box_near_edges(rng, geometry)])
+
+    # short random frames
+    geometry = case.configure(*CULLED_CONFIG)
+    for _frame in range(30):
+        culled_frame(case, [random_box(rng, geometry, rng.choice([40, 200, 1000]))
+                            for _ in range(rng.randint(1, 4))], gap=rng.choice([0, 0, 2]))
+    return case
+
+
 # ---------------------------------------------------------------------------
 # Random traffic
 # ---------------------------------------------------------------------------
@@ -869,8 +1176,8 @@ def all_cases():
         case_workload(),
         case_latency(),
         case_forward(),
-        case_parent0(),
         case_frames(),
+        case_culled(),
         case_wrap(),
         case_boxes(),
         case_stalls(),
diff --git a/tests/test_model.py b/tests/test_model.py
index ebc615d..1c21beb 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -3,6 +3,7 @@
 # ===========================================================================
 
 import os
+import random
 import sys
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
@@ -185,6 +186,81 @@ def test_reset_cuts_frame():
     assert binner.frames[1].trailer == 1 << 44
 
 
+# ---------------------------------------------------------------------------
+# Culled flag
+# ---------------------------------------------------------------------------
+
+def test_culled():
+    packets = [
+        box(-50, -50, 600, 300),
+        model.end_of_frame_packet(),
+        CONFIG_HOLES,
+        box(0, 0, 10, 10),
+        box(0, 0, 10, 10),
+        model.end_of_frame_packet(),
+        box(20, 20, 10, 30),
+        box(0, 0, 10, 10),
+        model.end_of_frame_packet(),
+        box(512, 0, 600, 10),
+        CONFIG_PARTIAL,
+        box(-5, -5, -1, 100),
+        model.end_of_frame_packet(),
+        box(0, 255, 511, 255),
+        box(511, 255, 600, 300),
+        model.end_of_frame_packet(),
+    ]
+    binner = run(packets)
+    culled = [frame.trailer & model.STATUS_CULLED != 0 for frame in binner.frames[:-1]]
+    assert culled == [False, False, True, True, True, False]
+    assert binner.frames[3].trailer == model.STATUS_CULLED | model.STATUS_ENDED_BY_CONFIG | (32 << 32) | (1 << 16) | 1
+
+
+def test_culled_cut_by_reset():
+    binner = model.Binner()
+    binner.accept(CONFIG_HOLES, 0)
+    binner.accept(box(-20, 0, -10, 10), 1)
+    binner.reset()
+    binner.accept(CONFIG_HOLES, 2)
+    binner.accept(box(0, 0, 10, 10), 3)
+    binner.accept(model.end_of_frame_packet(), 4)
+    assert binner.frames[0].cut and binner.frames[1].trailer & model.STATUS_CULLED == 0
+
+
+def tester_culls(geometry, xmin, ymin, xmax, ymax):
+    """The ring tester's flag: the outer ring is not valid for the box."""
+    outer = geometry.rings[0]
+    if xmax < xmin or ymax < ymin:
+        return True
+    return not (xmin < outer.x1 and xmax >= outer.x0 and ymin < outer.y1 and ymax >= outer.y0)
+
+
+def test_culled_matches_ring_test():
+    rng = random.Random(43)
+    low, high = -16384, 16383
+    finer_only = 0
+    for _geometry in range(150):
+        geometry = model.Geometry(model.configuration_packet(
+            rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 4095), rng.randint(0, 4095),
+            rng.choice([0, rng.randint(1, 64), rng.randint(1, 4095)]),
+            rng.choice([0, rng.randint(1, 128), rng.randint(1, 4095)])))
+        edges_x = [low, 0, geometry.width, high]
+        edges_y = [low, 0, geometry.height, high]
+        for rect in geometry.rings[1:]:
+            if rect is not None:
+                edges_x += [rect.x0, rect.x1]
+                edges_y += [rect.y0, rect.y1]
+        for _box in range(100):
+            corners = [rng.choice(edges) + rng.randint(-2, 1) for edges in (edges_x, edges_y, edges_x, edges_y)]
+            xmin, ymin, xmax, ymax = (max(low, min(high, value)) for value in corners)
+            listed = geometry.listed_bins(xmin, ymin, xmax, ymax)
+            assert tester_culls(geometry, xmin, ymin, xmax, ymax) == (listed == []), (xmin, ymin, xmax, ymax)
+            if listed and all(geometry.bin_of[slot][0] > 0 for slot in listed):
+                finer_only += 1
+
+    # boxes whose outer bins are all skipped must have come up
+    assert finer_only > 100, finer_only
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     failed = 0
