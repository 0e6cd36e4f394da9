# command line of the sessions that write the views, included by views/views.mk

# a script $(1) that writes views from the final database, with its log in $(2)
write_views = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
