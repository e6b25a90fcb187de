--- scripts/check_floorplan.py
+++ scripts/check_floorplan.py
@@ -197,14 +197,16 @@
 
 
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
@@ -478,7 +480,7 @@
     checks.expect(placed_names == wanted_names,
                   "south pins differ from the hub's order" + first_difference(placed_names, wanted_names))
     if south:
-        origin = south[0][0]
+        origin = south[0][0] - expected.index(south[0][1]) * SOUTH_PITCH_UM if south[0][1] in expected else south[0][0]
         for (x, name) in south:
             if name in expected:
                 slot = expected.index(name)
@@ -500,6 +502,23 @@
     print(f"pins: {len(south)} south, {len(west)} west")
 
 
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
@@ -585,13 +604,14 @@
     parser.add_argument("--settings", default="flow/mbisr/setup.tcl")
     parser.add_argument("--limits", default="signoff/mbisr.limits.toml")
     parser.add_argument("--lef", action="append", default=[], help="LEF files; the kit's by default")
+    parser.add_argument("--reference-def", required=True, help="revision A's final layout")
     options = parser.parse_args()
 
     lefs = options.lef or (
         [os.path.expandvars("$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
         + sorted(glob.glob(os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef"))))
     checks = Checks()
-    for path in [options.def_file, options.netlist, options.settings, options.limits] + lefs:
+    for path in [options.def_file, options.netlist, options.settings, options.limits, options.reference_def] + lefs:
         if not os.path.isfile(path):
             print(f"FAIL: {path} is missing")
             return 1
@@ -605,6 +625,7 @@
     check_outline(checks, layout, masters, options.netlist)
     check_macros(checks, layout, masters)
     check_pins(checks, layout)
+    check_reference_pins(checks, layout, read_def(options.reference_def))
     check_routing(checks, layout)
     check_scan(checks, layout, masters)
 
