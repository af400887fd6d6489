# Area of every unit alone against the requirements' estimates, outside CI

AREA_BUILD := $(BUILD)/area

.PHONY: area
area: $(BUILD)/synth/bridge.json
	@mkdir -p runs/area
	$(PYTHON) tools/area_table.py --build $(AREA_BUILD) --rtl $(RTL_FILES) --lpf $(LPF) \
	    --image bridge:$(BUILD)/synth/bridge.json:$(BUILD)/synth/bridge.stat \
	    $(if $(wildcard $(BUILD)/synth/switch.json),--image switch:$(BUILD)/synth/switch.json:$(BUILD)/synth/switch.stat) \
	    --out runs/area/units.md
