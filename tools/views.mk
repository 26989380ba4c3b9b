# ============================================================================
# views.mk : router sessions of the hand-off views
# ============================================================================

# The view sessions run beside one another, one thread each
VIEW_THREADS ?= 1

# $(call view_script,SCRIPT,LOG)
view_script = $(ROUTER_EXE) -no_init -threads $(VIEW_THREADS) -exit $(1) > $(2) 2>&1 \
              || { tail -20 $(2); exit 1; }
