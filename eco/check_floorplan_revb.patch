--- scripts/check_floorplan.py
+++ scripts/check_floorplan.py
@@ -208,14 +208,16 @@
 
 
 # EXPECTED PIN ORDER
+# Revision B: the fuse group takes the spare slots at the east end, and its old slots stay free.
 def south_order():
-    order = ["fuse_req", "fuse_valid", "fuse_ready"] + [f"fuse_data[{bit}]" for bit in range(32)]
+    fuse = ["fuse_req", "fuse_valid", "fuse_ready"] + [f"fuse_data[{bit}]" for bit in range(32)]
+    order = [""] * len(fuse)
     for signal in ["we", "re"] + [f"sel[{bit}]" for bit in range(22)]:
         order += [f"tp{port}_{signal}" for port in range(4)]
     for bit in range(72):
         for kind in ("wdata", "rdata"):
             order += [f"tp{port}_{kind}[{bit}]" for port in range(4)]
-    return order + [""] * SOUTH_SPARE_SLOTS
+    return order + fuse
 
 
 # NETLIST TRACING
@@ -571,6 +573,23 @@
     print(f"reference: {len(wanted) - len(moved)} of {len(wanted)} south pins where revision B has them")
 
 
+# Every pin but the fuse group lies where revision A has it.
+def check_reference_pins(checks, layout, reference):
+    fuse = {"fuse_req", "fuse_valid", "fuse_ready"} | {f"fuse_data[{bit}]" for bit in range(32)}
+    pins = layout["pins"]
+    same = 0
+    for name, pin in reference["pins"].items():
+        if pin["box"] is None or pin["use"] in ("POWER", "GROUND") or name in fuse:
+            continue
+        checks.expect(name in pins, f"pin {name} of revision A is missing")
+        if name in pins:
+            checks.expect(pins[name]["place"] == pin["place"] and pins[name]["layer"] == pin["layer"],
+                          f"pin {name} is at {pins[name]['place']} on {pins[name]['layer']}, "
+                          f"not at {pin['place']} on {pin['layer']} as in revision A")
+            same += 1
+    print(f"reference: {same} pins where revision A has them")
+
+
 def first_difference(placed, wanted):
     for index, (have, want) in enumerate(zip(placed, wanted)):
         if have != want:
@@ -658,6 +677,7 @@
     parser.add_argument("--settings", default="flow/mbisr/setup.tcl")
     parser.add_argument("--limits", default="signoff/mbisr.limits.toml")
     parser.add_argument("--lef", action="append", default=[], help="LEF files; the kit's by default")
+    parser.add_argument("--reference-def", required=True, help="revision A's final layout")
     options = parser.parse_args()
 
     lefs = options.lef or (
@@ -667,7 +687,7 @@
     if options.compact and not options.south_reference:
         print("FAIL: the compact derivative is checked against a --south-reference layout")
         return 1
-    for path in [options.def_file, options.netlist, options.settings, options.limits] + lefs \
+    for path in [options.def_file, options.netlist, options.settings, options.limits, options.reference_def] + lefs \
             + ([options.south_reference] if options.compact else []):
         if not os.path.isfile(path):
             print(f"FAIL: {path} is missing")
@@ -686,6 +706,7 @@
         check_south_reference(checks, layout, read_def(options.south_reference, pins_only=True))
     else:
         check_pins(checks, layout)
+        check_reference_pins(checks, layout, read_def(options.reference_def))
     check_routing(checks, layout)
     check_scan(checks, layout, masters)
 
