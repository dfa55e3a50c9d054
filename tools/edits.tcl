# Edit hooks

# Small edits on the routed layout: the layout tool places the cells that
# changed and routes the nets that changed, in a session that the first call
# opens before the edits. The flow's scripts call these procedures, so that
# another tool can take the step by changing this file alone.

# Open the edit session; call before the first edit
proc open_edits {} {
    follow_edits
}

# Place and route what changed since open_edits, in detail, extract the
# wires again, and close the session. Returns the tool's dict of overflow,
# edges, timing and router violations.
proc route_edits {rules report} {
    set result [follow_edits -detailed -route_args [list -output_drc $report] \
        -extract_args [list -ext_model_file $rules]]
    global_route -end_incremental
    return $result
}
