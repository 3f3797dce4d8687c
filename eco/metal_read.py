import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LIBRARIES AND DEF
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
database = odb.dbDatabase.create()
odb.read_lef(database, f"{platform}/sg13g2_tech.lef")
odb.read_lef(database, f"{platform}/sg13g2_stdcell.lef")
for macro in ("RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"):
    odb.read_lef(database, f"{sram}/{macro}.lef")
if odb.read_def(database.getTech(), args.def_file) is None:
    sys.exit(f"FAIL  {args.def_file} could not be read")

# PIN TYPES
# The flow's databases mark clock pins from Liberty, which the LEF lacks, so the masters take
# their pins' signal types from the start database.
start = odb.dbDatabase.create()
odb.read_db(start, args.start)
changed = 0
for library in start.getLibs():
    for master in library.getMasters():
        target = database.findMaster(master.getName())
        if target is None:
            continue
        for mterm in master.getMTerms():
            copy = target.findMTerm(mterm.getName())
            if copy is None:
                sys.exit(f"FAIL  {master.getName()}/{mterm.getName()} is missing from the LEF")
            if copy.getSigType() != mterm.getSigType():
                copy.setSigType(mterm.getSigType())
                changed += 1
print(f"pin types taken from the start database: {changed}")
odb.write_db(database, args.out)
