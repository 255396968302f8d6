# Bad fix for make fix-test: a fix that takes no spare cell
