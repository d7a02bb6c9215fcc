=============
Rolleston-DLP
=============

- `Rolleston-DLP Specification <specification.rst>`_
- `Rolleston-DLP Interface <interface.rst>`_
- `Rolleston-DLP Protocol Models <protocol_models.rst>`_
- `Rolleston-DLP Integration Notes <integration.rst>`_
- `Rolleston-DLP Verification Plan <verification.rst>`_
- `Rolleston-DLP Design Review <design_review.rst>`_
