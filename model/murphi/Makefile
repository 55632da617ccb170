BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 4
RUN = BUILD=$(BUILD) THREADS=$(THREADS) ./run_model.sh

BUNDLE_DATA = PCS=1 BANKS=1 REFRESH_INTERVALS=false
BUNDLE_REFRESH = PCS=1 BUNDLES=1
PICKER_TRAFFIC = REFRESH=false LANE_BUDGET=0 READ_BUDGET=2
PICKER_STORE = REFRESH=false LANE_BUDGET=0 STORE=2 WB_ENTRIES=3 READ_BUDGET=1
PICKER_REFRESH = WRITE_BUDGET=2 READ_BUDGET=1 WINDOW_DEPTH=1 WB_ENTRIES=1

.PHONY: model counterexamples clean

model:
	$(RUN) bundle_protocol bundle_data pass $(BUNDLE_DATA)
	$(RUN) bundle_protocol bundle_all_bank pass $(BUNDLE_REFRESH)
	$(RUN) bundle_protocol bundle_per_bank pass $(BUNDLE_REFRESH) PER_BANK_REFRESH=true
	$(RUN) picker_pipeline picker_traffic pass $(PICKER_TRAFFIC)
	$(RUN) picker_pipeline picker_store pass $(PICKER_STORE)
	$(RUN) picker_pipeline picker_refresh pass $(PICKER_REFRESH)

# each rule as the specification first left it must give its counterexample
counterexamples:
	$(RUN) bundle_protocol no_hold "read never before its write" $(BUNDLE_DATA) HOLD_CHECKS_PENDING=false
	$(RUN) bundle_protocol late_pending "read never before its write" $(BUNDLE_DATA) PENDING_AT_ACCEPT=false
	$(RUN) bundle_protocol early_write_free "write beat read from an empty entry" $(BUNDLE_DATA) WB_FREE_AFTER_READOUT=false
	$(RUN) picker_pipeline early_write_free_cycles "write beat read from an entry its bundle no longer holds" $(PICKER_TRAFFIC) WB_FREE_AFTER_READOUT=false
	$(RUN) bundle_protocol early_reorder_free "released beat is not the data of its bundle" $(BUNDLE_DATA) ROB_FREE_AFTER_BEATS=false
	$(RUN) bundle_protocol lane_tracks_beats "every bundle ends and every resource drains\" violated" $(BUNDLE_DATA) LANE_TRACKS_BUNDLE=false
	$(RUN) bundle_protocol started_bundle_stuck "every bundle ends and every resource drains\" violated" $(BUNDLE_DATA) ERROR_ENDS_STARTED=false
	$(RUN) bundle_protocol reset_owes_nothing "refresh debt within the postponement limit" $(BUNDLE_REFRESH) RESET_OWES_LIMIT=false
	$(RUN) bundle_protocol reset_prea_in_refresh "PREA during a refresh" $(BUNDLE_REFRESH) RESET_WAITS_REFRESH=false
	$(RUN) picker_pipeline stale_pick "command at the pins breaks a DRAM timing rule" $(PICKER_TRAFFIC) LIVE_PICK=false
	$(RUN) picker_pipeline stale_store_pick "command at the pins breaks a DRAM timing rule" $(PICKER_TRAFFIC) READ_BUDGET=0 LIVE_PICK=false
	$(RUN) picker_pipeline same_cycle_picks "command at the pins breaks a DRAM timing rule" $(PICKER_TRAFFIC) PC1_SEES_PC0_PICK=false
	$(RUN) picker_pipeline read_act_at_lane_down "more refreshes owed than the postponement limit" $(PICKER_REFRESH) ABANDON_ACT_AFTER_DOWN=false
	$(RUN) picker_pipeline read_at_lane_down "RD at the pins after its lane went down" $(PICKER_REFRESH) NO_READ_AFTER_DOWN=true

clean:
	rm -rf $(BUILD)
