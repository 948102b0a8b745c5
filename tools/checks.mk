# How the project's own target checks open a layout database

# The checkpoints are the layout tool's own databases, and OpenROAD refuses them (schema
# 0.139 against its 0.129), so the checks that read them run in the layout tool.
# $(call check_db,SCRIPT,LOG)
check_db = $(call layout,$(1),$(2))
