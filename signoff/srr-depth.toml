# ECO revision at another prefetch depth, for its bench alone
design = "build/eco/depth$depth/design.json"
