# =====================================================================
# tb.patch
# Window runs of the tile and lane benches
# =====================================================================

--- a/tests/tb/run.sh
+++ b/tests/tb/run.sh
@@ -28,6 +28,13 @@
   "+case=errors +lat=100 +rand_ready=1 +seed=7 +res_stall=300,0,300"
   "+case=drop +lat=200 +rand_ready=1 +kvgap=1 +seed=5"
   "+case=reset_ports"
+  "+case=window_none +lat=200"
+  "+case=window_one +lat=200"
+  "+case=window_edges +lat=200"
+  "+case=window_full +lat=200"
+  "+case=window_page0 +lat=200"
+  "+case=window_inside +lat=300 +kvgap=1"
+  "+case=window_series +lat=200 +rand_ready=1 +seed=9 +res_stall=400,100"
 )
 
 # ---------------------------------------------------------------------
--- a/tests/unit/lane/run.sh
+++ b/tests/unit/lane/run.sh
@@ -28,6 +28,11 @@
   "random_2       random   2  +seed=17 +key_gap=5 +value_gap=50 +grant_ahead=1 +grant_gap=70"
   "long           long     1"
   "reset          reset    1  +reset_at=150 +reset_sequence=2 +grant_after=160"
+  "window_edges   window_edges   1"
+  "window_mixed   window_mixed   1  +seed=19 +key_gap=10 +value_gap=20 +query_gap=20 +grant_gap=30"
+  "window_max     window_max     1"
+  "window_random  window_random  1  +seed=23 +key_gap=15 +value_gap=25 +grant_ahead=1 +grant_gap=40"
+  "window_rand_2  window_random  2"
 )
 
 # Runs that must fail, one for each check: a value row one cycle
