# Changed registers of a functional ECO, by the equivalence checker

# Compare the netlist $(1) of the frozen layout with the netlist $(2) of the patched RTL,
# register by register, in one sweep that lists the points that differ, and write them to
# $(3), one REGISTER:data a line. The checker refuses paths through a link and inputs in its
# own folder, so the job runs in the real folder with its inputs one level down. The sweep
# ends with exit 2 when points differ, and the list is then read from its report; any point
# left undecided, and any other exit, stops the ECO.
define find_changed_registers
	rm -rf $(dir $(3))changed_job
	mkdir -p $(dir $(3))changed_job/net
	cp $(1) $(dir $(3))changed_job/net/old.v
	cp $(2) $(dir $(3))changed_job/net/new.v
	{ echo "input_paths:"; \
	  echo "  - ['net/old.v']"; \
	  echo "  - ['net/new.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: $(call yaml_list,$(LIB_FILES))"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "search: points"; \
	  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(dir $(3))changed_job/job.yaml
	cd $$(realpath $(dir $(3))changed_job) && status=0 && { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  tail -n 3 run.log && test $$status -le 2
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  lists = [r for r in report.get("reasons") or [] if r.get("code") == "points-left"]; \
	  sys.exit("changed registers: the report has no list of points") if len(lists) != 1 else None; \
	  points = lists[0].get("objects", []); \
	  bad = [o for o in points if not o.startswith("differs ")]; \
	  sys.exit("changed registers: undecided points: " + ", ".join(bad[:5])) if bad else None; \
	  sys.exit("changed registers: no point differs") if not points else None; \
	  sys.exit("changed registers: the list is cut short") if len(points) != lists[0].get("objects_count") else None; \
	  open(sys.argv[2], "w").write("".join(o.split(" ", 1)[1] + "\n" for o in points)); \
	  print(f"changed registers: {len(points)} points differ")' \
	  $(dir $(3))changed_job/report.json $(3)
endef
