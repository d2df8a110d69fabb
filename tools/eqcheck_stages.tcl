# Synthesis as the flow runs it, with its inner stages kept as hints for the proof

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQUIVALENCE_STAGES)
}
source [lindex $argv 0]
