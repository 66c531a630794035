# extra steps inside an ORFS run, included by each level's config.mk

.PHONY: do-ultx-abstract do-ultx-image
do-ultx-abstract:
	$(OPENROAD_CMD) $(ULTX_FLOW)/common/abstract.tcl 2>&1 | \
	  tee $(LOG_DIR)/abstract_$(ULTX_ABSTRACT_CORNER).log

do-ultx-image:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD) \
	  $(ULTX_FLOW)/common/image.tcl 2>&1 | tee $(LOG_DIR)/image.log
