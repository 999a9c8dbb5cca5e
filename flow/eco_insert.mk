# RELEASE 1.1 ECO
# Release 1.1 is release 1.0 with transmit error insertion. Its RTL and bench
# are release 1.0's with the patches in eco/ applied to a copy, so that the
# files of release 1.0 stay as they are and still build its layout.
ECO_SOURCE = build/eco/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/files.f

$(ECO_SOURCE)/files.f: $(ECO_PATCHES) $(wildcard rtl/*.v rtl/files.f tb/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO_SOURCE)/rtl/|' rtl/files.f > $@.new
	mv $@.new $@

# BENCH OF RELEASE 1.1
INSERT_CONFIG = signoff/wadebridge_bert_insert.toml

.PHONY: bench-insert

bench-insert: eco-source
	signoff run $(INSERT_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench_insert
