diff -ruN a/constraints/hoolock_pse_func.sdc b/constraints/hoolock_pse_func.sdc
--- a/constraints/hoolock_pse_func.sdc	2026-12-27 19:40:11.978317460 +0000
+++ b/constraints/hoolock_pse_func.sdc	2026-12-27 19:40:12.220776070 +0000
@@ -154,20 +154,26 @@
 
 # Ring to core
 set ring_to_core_from [get_cells {u_ring.*.u_source.req* u_ring.u_config_cdc.hold*
-                                  u_ring.u_catalog_cdc.cat_wr_*}]
+                                  u_ring.u_catalog_cdc.cat_wr_* u_ring.u_path_read_cdc.handle*}]
 set ring_to_core_to   [get_cells {u_ring.*.u_sink.u_req_sync.meta* u_ring.u_config_cdc.cfg_def_*
                                   u_ring.u_config_cdc.cfg_max_* u_ring.u_config_cdc.cfg_probe_gap*
-                                  u_core.u_catalog_unit.u_catalog.u_macro}]
+                                  u_core.u_catalog_unit.u_catalog.u_macro
+                                  u_core.u_tag_unit.op_set* u_core.u_tag_unit.op_way*
+                                  u_core.u_tag_unit.t_path* u_core.u_tag_unit.g_way*.u_tag.u_macro}]
 
 # Core to ring
 set core_to_ring_from [get_cells {u_core.u_arbiter.core_running* u_ring.u_config_cdc.want*
-                                  u_ring.*.u_sink.ack* u_ring.u_snapshot_cdc.hold*}]
+                                  u_ring.*.u_sink.ack* u_ring.u_snapshot_cdc.hold*
+                                  u_ring.u_path_read_cdc.hold*}]
 set core_to_ring_to   [get_cells {u_ring.u_running_sync.meta* u_ring.u_config_cdc.u_want_sync.meta*
-                                  u_ring.*.u_source.u_ack_sync.meta* u_ring.u_snapshot_cdc.ring_counters*}]
+                                  u_ring.*.u_source.u_ack_sync.meta* u_ring.u_snapshot_cdc.ring_counters*
+                                  u_ring.u_path_read_cdc.ring_result*}]
 
 # Every transfer is a four-phase handshake. Its levels enter a two-stage
 # synchroniser, and its held data is stable for two receiving cycles before
-# the synchronised request or acknowledge lets it be taken. One core period
+# the synchronised request or acknowledge lets it be taken. The path read's
+# handle reaches stage A's registers and the tag macros' address through the
+# arbiter's muxes, which select it only after the synchronised request. One core period
 # bounds the skew of the held data and leaves each first stage most of a
 # cycle to settle. The bound names the launching and capturing registers, so
 # any other path between the clocks stays timed and shows.
diff -ruN a/constraints/hoolock_pse_shift.sdc b/constraints/hoolock_pse_shift.sdc
--- a/constraints/hoolock_pse_shift.sdc	2026-12-27 19:40:11.978385477 +0000
+++ b/constraints/hoolock_pse_shift.sdc	2026-12-27 19:40:12.100275609 +0000
@@ -111,16 +111,20 @@
 
 # Ring to core
 set ring_to_core_from [get_cells {u_ring.*.u_source.req* u_ring.u_config_cdc.hold*
-                                  u_ring.u_catalog_cdc.cat_wr_*}]
+                                  u_ring.u_catalog_cdc.cat_wr_* u_ring.u_path_read_cdc.handle*}]
 set ring_to_core_to   [get_cells {u_ring.*.u_sink.u_req_sync.meta* u_ring.u_config_cdc.cfg_def_*
                                   u_ring.u_config_cdc.cfg_max_* u_ring.u_config_cdc.cfg_probe_gap*
-                                  u_core.u_catalog_unit.u_catalog.u_macro}]
+                                  u_core.u_catalog_unit.u_catalog.u_macro
+                                  u_core.u_tag_unit.op_set* u_core.u_tag_unit.op_way*
+                                  u_core.u_tag_unit.t_path* u_core.u_tag_unit.g_way*.u_tag.u_macro}]
 
 # Core to ring
 set core_to_ring_from [get_cells {u_core.u_arbiter.core_running* u_ring.u_config_cdc.want*
-                                  u_ring.*.u_sink.ack* u_ring.u_snapshot_cdc.hold*}]
+                                  u_ring.*.u_sink.ack* u_ring.u_snapshot_cdc.hold*
+                                  u_ring.u_path_read_cdc.hold*}]
 set core_to_ring_to   [get_cells {u_ring.u_running_sync.meta* u_ring.u_config_cdc.u_want_sync.meta*
-                                  u_ring.*.u_source.u_ack_sync.meta* u_ring.u_snapshot_cdc.ring_counters*}]
+                                  u_ring.*.u_source.u_ack_sync.meta* u_ring.u_snapshot_cdc.ring_counters*
+                                  u_ring.u_path_read_cdc.ring_result*}]
 
 # The shift clocks come from the tester with no stated phase, so the
 # handshakes stay asynchronous as in functional mode. One shift period bounds
