# release 1.5 keeps release 1.4's footprint: the start is the die, rows and pins of release 1.4's routed
# DEF of this level (run R43), cut by scripts/footprint_def.py, which records that DEF's checksum
[frozen]
start = "signoff/start/temuco_kvc.def"
keep = ["ports", "pins", "pin_order", "outline"]
