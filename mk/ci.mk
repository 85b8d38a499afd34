# CONTINUOUS INTEGRATION
# Each level's rules name the furthest stage that CI builds (ci-flow-LEVEL) and
# the database that the early sign-off run reads (ci-database-LEVEL).

.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: ci-flow-rri_stop ci-database-rri_stop ci-flow-rri_top ci-database-rri_top
ci-flow-rri_stop: route-rri_stop gds-rri_stop views-rri_stop $(BUILD)/rri_stop/fakeregfile_128x64.lib
ci-database-rri_stop:
	@echo $(BUILD)/rri_stop/6_place.def
ci-flow-rri_top: views-rri_stop route-rri_top gds-rri_top $(BUILD)/rri_top/power_sources.toml $(BUILD)/rri_top/fakeregfile_128x64.lib \
		$(BUILD)/rri_top/partition_power-func.toml
ci-database-rri_top:
	@echo $(BUILD)/rri_top/5_place.def
