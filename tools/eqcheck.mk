# Equivalence runs eqcheck on a netlist against the reference that gatesyn writes from the RTL,
# guided by the inner stages of synthesis.
EQUIVALENCE_TOOL = eqcheck
REFERENCE_TOOL = gatesyn ref

# A search that reaches this budget ends with no answer, which fails.
EQUIVALENCE_WALL_S = 900

CLOCK_PORTS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

yaml_comma := ,
yaml_space := $(subst x,,x x)
yaml_list = $(subst $(yaml_space),$(yaml_comma)$(yaml_space),$(patsubst %,'%',$(strip $(1))))

# The tool refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real folder behind FOLDER, with its inputs in FOLDER/inputs. Only exit 0 is a proof:
# 1 is a difference and 2 is no answer within the budget.
# run_equivalence FOLDER, NETLIST, STAGES, REMOVED OUTPUTS, INPUT HELD AT 0
define run_equivalence
rm -rf $(1)
mkdir -p $(1)/inputs
$(PYTHON) scripts/remove_ports.py $(2) $(1)/inputs/netlist.v --top $(TOP) $(addprefix --port ,$(4))
$(REFERENCE_TOOL) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --remove-port ,$(4)) \
  --findings $(1)/inputs/ref.findings -o $(1)/inputs/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
  || (tail -20 $(1)/ref.log; exit 1)
cp -rL $(3) $(1)/inputs/stages
sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(call yaml_list,$(realpath $(SLOW_LIBS) $(MACRO_LIBS)))|" \
  -e "s|@CLOCKS@|$(call yaml_list,$(CLOCK_PORTS))|" -e 's|@HELD@|$(5)|' \
  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL_S@|$(EQUIVALENCE_WALL_S)|' tools/eqcheck_job.yaml > $(1)/job.yaml
cd $$(realpath $(1)) || exit 1; start=$$(date +%s); \
  $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
  grep -h "Verdict" run.log || tail -20 run.log; \
  test $$status -eq 0
endef

# A netlist of the layout against an earlier one of the same layout, register by register:
# the final netlist against the placed one, which CI proves against the RTL.
# run_netlist_equivalence FOLDER, GOLDEN NETLIST, NETLIST, REMOVED OUTPUTS, INPUT HELD AT 0
define run_netlist_equivalence
rm -rf $(1)
mkdir -p $(1)/inputs
$(PYTHON) scripts/remove_ports.py $(2) $(1)/inputs/golden.v --top $(TOP) $(addprefix --port ,$(4))
$(PYTHON) scripts/remove_ports.py $(3) $(1)/inputs/netlist.v --top $(TOP) $(addprefix --port ,$(4))
sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(call yaml_list,$(realpath $(SLOW_LIBS) $(MACRO_LIBS)))|" \
  -e "s|@CLOCKS@|$(call yaml_list,$(CLOCK_PORTS))|" -e 's|@HELD@|$(5)|' \
  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL_S@|$(EQUIVALENCE_WALL_S)|' tools/eqcheck_netlists.yaml > $(1)/job.yaml
cd $$(realpath $(1)) || exit 1; start=$$(date +%s); \
  $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
  grep -h "Verdict" run.log || tail -20 run.log; \
  test $$status -eq 0
endef
