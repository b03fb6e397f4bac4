# Functional ECO of release 1.3: the error interrupt
# The released design builds unchanged. The ECO patches a copy of its RTL and bench, synthesizes the copy and
# brings the changed registers into the released routed database.
ECO_NAME := error_irq
ECO_PATCHES := eco/$(ECO_NAME)
ECO_COPY := build/eco/$(ECO_NAME)
ECO_CONFIG := signoff/circle_lde_eco_$(ECO_NAME).toml

.PHONY: eco-copy
eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb $(ECO_COPY)/
	for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)); do \
		patch -d $(ECO_COPY) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(ECO_COPY)/rtl/#' -e 's#"tb/#"$(ECO_COPY)/tb/#' design.json > $(ECO_COPY)/design.json
