# ---------------------------------------------------------------------------
# nfa_engine-halt_seen.toml: sign-off of the engine with STATUS.HALT_SEEN
# ---------------------------------------------------------------------------
# The engine of release 1.3. Its sources are the release 1.2 sources with
# eco/halt_seen.patch applied, as make eco-halt-seen copies them.
include = ["signoff/nfa_engine.limits.toml"]
name    = "nfa_engine-halt_seen"
design  = "build/eco/halt_seen/design.json"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/halt_seen/tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Mutants
# ---------------------------------------------------------------------------
# The default draw leaves survivors 5 and 103, the equivalent mutants of the
# base engine that signoff/nfa_engine.toml explains; none falls in the flag.
