# equivalence of the checked netlist against the RTL
# The job of the flow is reused with its reference and hints, and only the
# candidate netlist and the thread count change.
CHECK_EQUIV_DIR = $(CHECKS_DIR)/equivalence

# rewritten on every call and kept only if it differs, because the checked netlist can be swapped for an older one
$(CHECK_EQUIV_DIR)/in/netlist.v: $(CHECKED_NETLIST) FORCE
	@mkdir -p $(@D)
	sed -E -e 's/^(\s*)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
	  -e '/^module $(DESIGN_NAME)/,/\);/{/^\s*scan_out,?$$/d}' $< > $@.new
	@! grep -q 'output .*scan_out' $@.new
	$(update_stamp)

$(CHECK_EQUIV_DIR)/job.yaml: $(CHECK_EQUIV_SOURCE)/job.yaml $(CHECK_EQUIV_SOURCE)/in/reference.v
	@mkdir -p $(CHECK_EQUIV_DIR)/in
	rm -rf $(CHECK_EQUIV_DIR)/in/hints && cp -r $(CHECK_EQUIV_SOURCE)/in/hints $(CHECK_EQUIV_DIR)/in/hints
	cp $(CHECK_EQUIV_SOURCE)/in/reference.v $(CHECK_EQUIV_SOURCE)/in/reference.v.boxes $(CHECK_EQUIV_DIR)/in/
	sed -e 's/^threads: .*/threads: $(CHECK_THREADS)/' $< > $@

$(CHECK_EQUIV_DIR)/pass: $(CHECK_EQUIV_DIR)/job.yaml $(CHECK_EQUIV_DIR)/in/netlist.v
	rm -f $@
	cd $(realpath $(CHECK_EQUIV_DIR)) && $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict|difference' eqcheck.log | tail -3; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(CHECKED_NETLIST): exit $$status, not proved"; exit 1; fi
	touch $@
