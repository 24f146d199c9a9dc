# -----------------------------------------------------------------------------
# views.mk  Tool that writes the timing views and abstract
# -----------------------------------------------------------------------------

# laypnr runs the view scripts in scripts/, which use only OpenROAD's
# commands and read the finished layout as DEF. Each session holds one mode
# or one corner, so a timing view never mixes corners. It reads the layout,
# three SPEF files and the constraints in seconds, where openroad takes about
# four minutes a mode with three corners loaded.
VIEW_TOOL = $(LAYPNR) -threads $(THREADS) -exit
