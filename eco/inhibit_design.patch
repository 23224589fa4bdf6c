diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=ahb",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=inhibit_ignored"
+      "+test=inhibit,inhibit_boundary"
     ]
   },
   "spec": "doc/interface.rst",
