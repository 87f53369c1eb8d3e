# 850 MHz part, release 1.3

DESIGN_JSON   ?= design.json
CLK_PERIOD_PS := 1176

# The layout's base layers are release 1.2's, so synthesis reads rtl/ with release 1.3's change taken out.
# Release 1.3 is a metal-only edit of that layout (eco/release_1_3.edits), which rtl/ describes.
BASE_PATCH    := eco/release_1_3.patch
