# LAYOUT, CLOCK TREE AND ROUTING PICTURES
# Each picture is dumped from the database by openroad and drawn by KLayout.
# PICTURE_DB must be routed for picture-routing, and placed for the others.
PICTURE_DB ?= $(LPM_ECO_RESULTS)/6_final.odb
PICTURE_OUT ?= build/pictures
PICTURE_TILE ?= 20
PICTURE_LAYERS ?= met1 met2 met3 met4
PICTURE_OPENROAD = openroad -threads 2 -no_init -no_splash -exit
PICTURE_RENDER = $(PYTHON_EXE) scripts/picture_render.py

.PHONY: pictures picture-layout picture-clock picture-routing picture-database

pictures: picture-layout picture-clock picture-routing

# A missing database fails here, instead of starting the flow to make it
picture-database:
	@test -f $(PICTURE_DB) || { echo "pictures: no database $(PICTURE_DB)"; exit 1; }
	@mkdir -p $(PICTURE_OUT)

$(PICTURE_OUT)/geometry.txt: picture-database scripts/picture_geometry.tcl
	PICTURE_DB=$(PICTURE_DB) PICTURE_TILE=$(PICTURE_TILE) PICTURE_DUMP=$@ \
	  $(PICTURE_OPENROAD) scripts/picture_geometry.tcl > $(PICTURE_OUT)/geometry.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PICTURE_OUT)/geometry.log; exit 1; }

$(PICTURE_OUT)/routing.txt: picture-database scripts/picture_routing.tcl
	PICTURE_DB=$(PICTURE_DB) PICTURE_TILE=$(PICTURE_TILE) PICTURE_DUMP=$@ \
	  $(PICTURE_OPENROAD) scripts/picture_routing.tcl > $(PICTURE_OUT)/routing.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PICTURE_OUT)/routing.log; exit 1; }

picture-layout: $(PICTURE_OUT)/geometry.txt
	$(PICTURE_RENDER) layout $< $(abspath $(PICTURE_OUT))/layout.png --source $(PICTURE_DB)

# Every tree in one picture, and clk_core alone
picture-clock: $(PICTURE_OUT)/geometry.txt
	$(PICTURE_RENDER) clock $< $(abspath $(PICTURE_OUT))/clock.png --source $(PICTURE_DB)
	$(PICTURE_RENDER) clock $< $(abspath $(PICTURE_OUT))/clock_core.png --source $(PICTURE_DB) --tree core

picture-routing: $(PICTURE_OUT)/routing.txt
	$(PICTURE_RENDER) routing $< $(abspath $(PICTURE_OUT))/routing.png --source $(PICTURE_DB) --layers "$(PICTURE_LAYERS)"
