# pad list and ring map
# the tables in doc/ against the chip's netlist, the pad script, the placed
# pads and the RTL's decoders; an ECO's rows need its patched RTL folder
MAPS_NETLIST ?= build/flow/savaii_eq/results/ihp-sg13g2/savaii_eq/base/6_final.v
MAPS_DEF ?= $(dir $(MAPS_NETLIST))6_final.def
# the ECO's rows are read from its patched RTL once the patched copy exists
MAPS_ECO_RTL ?= $(if $(wildcard $(ECO_SRC)/rtl),$(ECO_SRC)/rtl)

.PHONY: check-maps
check-maps:
	$(PYTHON_EXE) scripts/check_maps.py --netlist $(MAPS_NETLIST) \
	  $(if $(MAPS_DEF),--def $(MAPS_DEF)) $(if $(MAPS_ECO_RTL),--eco-rtl $(MAPS_ECO_RTL))
