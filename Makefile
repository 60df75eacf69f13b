SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := drv_lane drv_top

.PHONY: all model bench early ci signoff clean picture

all: ci

-include flow.mk
-include checks.mk

model:
	bash proto/run.sh

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

ci:
	bash checks/ci.sh

# every level to GDS, the sign-off command at each level and the project's own checks, outside CI
signoff:
	bash checks/signoff.sh

clean:
	rm -rf build/*

# layout picture of a placed level, committed under runs/
PICTURE_LEVEL ?= drv_top
PICTURE_STAGE ?= 6_dpl
picture:
	mkdir -p build/pictures
	ODB=build/$(PICTURE_LEVEL)/$(PICTURE_STAGE).odb BOXES=build/pictures/$(PICTURE_LEVEL).boxes \
	  openroad -no_init -exit flow/picture.tcl > build/pictures/$(PICTURE_LEVEL).log 2>&1
	$${PYTHON_EXE:-python3} flow/picture.py build/pictures/$(PICTURE_LEVEL).boxes build/pictures/$(PICTURE_LEVEL).png 800
