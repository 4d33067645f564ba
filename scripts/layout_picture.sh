#!/usr/bin/env bash
set -euo pipefail
database=${1:?database}
picture=${2:?png}
work=build/picture
mkdir -p "$work"

# def from the database
echo "read_db $database; write_def $work/layout.def" > "$work/def.tcl"
openroad -exit -no_splash "$work/def.tcl" > "$work/def.log" 2>&1

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
"${PYTHON_EXE:-python3}" - "$work/layout.def" "$picture" "$platform" <<'PYTHON'
import sys
import klayout.db as db
import klayout.lay as lay

definition, picture, lef = sys.argv[1:4]
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [f"{lef}/{name}" for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 600)
PYTHON
test -s "$picture"
