diff --git a/tests/throughput/run.sh b/tests/throughput/run.sh
index e503375..3833bbe 100755
--- a/tests/throughput/run.sh
+++ b/tests/throughput/run.sh
@@ -44,7 +44,9 @@ fi
 
 # Run each case, with its progress on the screen
 failed=0
-for run in "blocked:+test=blocked" "retries:+test=retries" "bank_order:+test=workload +order=bank"; do
+for run in "blocked:+test=blocked" "retries:+test=retries" "bank_order:+test=workload +order=bank" \
+    "worked:+test=worked" "worked_xoff:+test=worked_xoff" "worked_port:+test=worked_port" "subslot:+test=subslot" \
+    "worked_grouped:+test=worked_grouped"; do
   name=${run%%:*}
   args=${run#*:}
   echo "throughput: $name ($args)"
@@ -59,7 +61,7 @@ done
 
 # Collect the figures
 echo "throughput: figures"
-grep -h "^FIGURE" "$out/blocked.log" "$out/retries.log" "$out/bank_order.log"
+grep -h "^FIGURE" "$out"/*.log
 if [ "$failed" -ne 0 ]; then
   echo "FAIL"
   exit 1
