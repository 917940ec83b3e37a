# synthesis of an ECO's patch onto the spare masters (eco/eco.mk)

$(ECO_PATCH_DIR)/mapped.v: $(ECO_PATCH_DIR)/patch.v tools/eco_map.tcl
	ECO_PATCH=$< ECO_MAPPED=$@ ECO_MASTERS="$$(cat $(ECO_PATCH_DIR)/masters.txt)" SLOW_LIBS="$(SLOW_LIBS)" \
	    gatesyn tools/eco_map.tcl >$(ECO_PATCH_DIR)/map.log 2>&1 || { tail -n 30 $(ECO_PATCH_DIR)/map.log; exit 1; }
	grep -A30 -i "cell usage" $(ECO_PATCH_DIR)/map.log | head -30
