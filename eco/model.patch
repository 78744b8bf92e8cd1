--- a/model/voxelizer_model.py
+++ b/model/voxelizer_model.py
@@ -17,6 +17,8 @@
 PROBE_BASE = 3 * 1024 + 512 + 256
 PROBES = 256
 LIFT = 8
+RESERVED_FIRST = 245
+RESERVED_BITS = 11
 
 # Pose counts that no other edge of the cases uses
 POSE_SWEEP = (9, 10, 11, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31)
@@ -61,12 +63,25 @@
     return start, end, poses, tag
 
 
-def make_record(start, end, poses, tag):
+def make_record(start, end, poses, tag, reserved=0):
     record = 0
     for j in range(JOINTS):
         record |= (start[j] & 0xFFFF) << (16 * j)
         record |= (end[j] & 0xFFFF) << (112 + 16 * j)
-    return record | (poses - 1) << 224 | (tag & 0xFFFF) << 229
+    return record | (poses - 1) << 224 | (tag & 0xFFFF) << 229 | (reserved & 0x7FF) << RESERVED_FIRST
+
+
+def reserved_bits(record):
+    return (record >> RESERVED_FIRST) & ((1 << RESERVED_BITS) - 1)
+
+
+def without_reserved(record):
+    return record & ((1 << RESERVED_FIRST) - 1)
+
+
+def error_flag(record):
+    """ERROR[2] after the record is taken, new in release 1.1. Release 1.0 reads it as 0."""
+    return int(reserved_bits(record) != 0)
 
 
 def interpolate(record, step_change=0):
@@ -549,8 +564,8 @@
         self.notes.append(note)
 
 
-def tagged(start, end, poses, serial, slot):
-    return make_record(start, end, poses, serial << 8 | slot)
+def tagged(start, end, poses, serial, slot, reserved=0):
+    return make_record(start, end, poses, serial << 8 | slot, reserved)
 
 
 def near_steps(record, margin=64):
@@ -671,6 +686,28 @@
     return run
 
 
+# RESERVED BITS
+# Release 1.1 sets ERROR[2] for a record with any of bits [255:245] set and processes the record
+# as one with those bits zero, so every slot's result is that of its record without them.
+def reserved_run(config, rng):
+    run = Run("reserved", config)
+    masks = [1 << bit for bit in range(RESERVED_BITS)] + [(1 << RESERVED_BITS) - 1, 0]
+    for slot, mask in enumerate(masks):
+        run.add(tagged(random_angles(rng, 0x1000), random_angles(rng, 0x1000), 1, 3, slot, mask),
+                f"reserved bits {mask:03x}")
+    zero = [0] * JOINTS
+    run.add(tagged(zero, zero, 1, 3, 13, 1 << 5), "clear and read sweeps, bit 250")
+    run.add(tagged(random_angles(rng, 0x1000), random_angles(rng, 0x1000), 2, 3, 14), "traffic ahead of a reset")
+    run.add(tagged(random_angles(rng, 0x1000), random_angles(rng, 0x1000), 1, 3, 15, 0x401),
+            "flagged record at a reset, bits 255 and 245")
+    for record, slot_config in zip(run.slots, run.slot_configs):
+        grid, sets = slot_config.edge(record)
+        plain, plain_sets = slot_config.edge(without_reserved(record))
+        assert sets == plain_sets and np.array_equal(grid, plain)
+        assert edge_fields(record)[3] == edge_fields(without_reserved(record))[3]
+    return run
+
+
 # MIRROR CASES
 # The tour and storm points lie off the grid under the stock base translation, and the stream
 # points that stay in the templates lie off it under every mirror link set. Each mirror edge
@@ -885,6 +922,12 @@
     write_mirror(args.out, mirror, links, templates)
     print(f"mirror: {len(mirror.records)} edges, {len(mirror.slots)} slots")
 
+    reserved = reserved_run(storm, random.Random(47))
+    write_run(args.out, reserved)
+    write_lines(os.path.join(args.out, "reserved_flags.hex"), [f"{error_flag(r):x}" for r in reserved.slots],
+                "ERROR[2] after the record of each slot")
+    print(f"reserved: {len(reserved.records)} edges, {len(reserved.slots)} slots")
+
 
 if __name__ == "__main__":
     main()
