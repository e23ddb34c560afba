# eco source tree
# the committed files of the checkout with every patch in eco/ applied in name
# order. The key covers the files' content and the patches, so the copy is
# made again whenever either changes.
ECO_WORK ?= build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

$(ECO_WORK)/src.key: FORCE
	@mkdir -p $(dir $@); new=$@.new.$$$$; \
	{ git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCHES) < /dev/null; } | sha256sum > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi

# a patch that is already applied or has a failing hunk stops the copy, and
# no fuzz is allowed, so a hunk never lands on the wrong lines
$(ECO_WORK)/src.done: $(ECO_WORK)/src.key
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patches in eco/"; exit 1; }
	@rm -f $@
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch || { echo "eco-src: $$patch failed"; exit 1; }; \
	done
	@touch $@

.PHONY: eco-src eco-lint
eco-src: $(ECO_WORK)/src.done

# lint, size and u_window boundary of the patched partition against the
# frozen one, and eco/insertion_points.txt against that boundary
eco-lint: $(ECO_WORK)/src.done
	FLOW_HOME=$(FLOW_HOME) eco/lint.sh . $(ECO_SRC) $(ECO_WORK)/lint
