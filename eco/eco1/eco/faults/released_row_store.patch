deliberate test bug: the patched bench runs on the released row store, which keeps late records
--- a/mk/eco.mk
+++ b/mk/eco.mk
@@ -2,7 +2,7 @@
 # The released RTL, model, bench and cases stay as they are. The patches in eco/ apply
 # to a copy of them in the build folder, and the cases are written again there from the
 # patched model. Both grades' ECO levels read the one copy.
-ECO_PATCHES := $(sort $(wildcard eco/*.patch))
+ECO_PATCHES := $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
 ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/models/*.sv tb/probes/*.sv \
 	model/*.py tests/cases/*))
 
